==============================================================================
Run 052: hold repair before routing, Vt recovery and the top's port buffers
==============================================================================

Run 052 tried, on the RTL of release 1.1, the flow changes that the record
of run 051 points to: hold repair before detailed routing only at ends
under a derived margin, cells with setup to spare one Vt slower, and no top
buffer on stream ports that run to a pipe pin only. Each try ran the flow
at four threads to the routed layout in a worktree. The figures are the
flow's own, on extracted routes. Power is sign-off's power check alone
(``--only power``) on the pipe's final layout of run 052a.

1. Pipe (run 052a)
==================

The repair on global routes found 66 ends under its 10 ps hold margin in
run 050 and added 840 hold buffers, padding ends that met the margin too.
Hold is now left to the routed repair there, as at the top, and the global
routes get the design repair and the setup repair alone
(``flow/common/grt_repair.tcl``, shared with the top).

Behind the tree, hold is mended only at ends under the margin. The margin
is derived from the final layout of run 050, timed at the fast corner once
with the placement estimate and once with sign-off's parasitics. Over the
18,313 ends under 30 ps, sign-off read hold at most 1.4 ps better than the
estimate at 95% of them (median 0.2 ps worse, extremes 13.6 ps worse and
15.1 ps better). An end that the estimate puts below the routed margin of
8 ps less 1.4 ps therefore misses that margin after routing. Run 052a
mended ends under 8 ps, the routed margin itself. On the clock-gated pipe
6 ps fell short (record of run 053), and the flow takes 8 ps.

Cells off the clock network with 60 ps of setup slack or more step one Vt
slower, twice (SLVT to LVT, LVT to RVT), and each goes back where its path
falls under 30 ps (``flow/common/vt_recover.tcl``, now at both levels).
The figures are given below.

======================  ==========  ==========
Figure                  Run 050     Run 052a
======================  ==========  ==========
Cells (flow's count)    92,758      91,579
Hold buffers            2,493       1,772
Tree stage              1,656       1,718
Global routes           840         32
Routed repair           0           22
Setup WNS (ps)          +6.0        +6.9
Hold WNS (ps)           +8.6        +8.1
SLVT cells              8,268       6,009
LVT cells               17,046      12,101
Cell area (um2)         15,456.5    15,390.2
Cell power (mW)         27.545      27.525
======================  ==========  ==========

The hold buffers fall by 721 and the area by 66 um2. Power does not move,
because leakage is 0.19 mW of the pipe's 27.5 mW, and the Vt steps touch no
clock power (record of run 051).

2. Top (runs 052b to 052d)
==========================

Run 052b took the buffers off the 4,888 stream ports that run to a pipe pin
only, since each pipe buffers its ports itself and stands 8 um from the die
edge. The stream inputs then reached the pipes' port registers one buffer
earlier, and the tree stage added 5,030 hold buffers on them: 65,888 cells
against 64,636, and setup +1.9 ps against +7.5 ps. The port buffers are the
delay that places the stream window, so they stay.

The same timing at the top shows why the tree stage's margin of -10 ps
stands. Sign-off read the stream inputs' hold 9.3 ps better than the
placement estimate at the median, and 10.2 ps better at 95% of the ends
under 30 ps, while other register paths read up to 12 ps worse. Runs 052c
and 052d mended hold behind the tree only at ends under the margin, at
-10 ps and at -3 ps (8 ps less the 10.2 ps). The routed repair then had more
ends to mend, with SLVT buffers that give less hold each, as given below.

===============================  ==========  ==========  ==========
Figure                           Run 050     Run 052c    Run 052d
===============================  ==========  ==========  ==========
Tree stage margin (ps)           -10         -10         -3
Ends padded past the margin      yes         no          no
Tree stage hold buffers          1,345       981         2,868
Routed repair hold buffers       2,139       2,875       2,585
Cells (flow's count)             64,636      65,038      66,506
Setup WNS (ps)                   +7.5        +10.2       -0.5
Hold WNS (ps)                    +8.0        +7.2        +8.0
===============================  ==========  ==========  ==========

The top therefore keeps the padding at the tree stage, with its margin of
-10 ps, and takes the two Vt steps, which left 6.2% of its cells in SLVT in
run 052c against 19.7% before them. Runs 052c and 052d read the pipe's views
of run 052a.

3. Not checked
==============

Sign-off was not run on these layouts, and the top's power was not
measured.

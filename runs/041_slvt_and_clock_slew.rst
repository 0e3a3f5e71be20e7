==============================================================================
Runs 041 to 044: SLVT share, slew between tree cells, port skew
==============================================================================

Run 040 was signed off at both levels, but two of the project's own checks
missed. The top held 32.4% SLVT cells against the specification's 32%, and
the clock slew check found 9 clock-tree pins over 60 ps at the typical
corner in the pipe (88.9 ps) and 22 at the top (91.0 ps). Runs 041 to 043
take both from their causes. Runs 042a and 042b were made in a second
worktree, the others in the main build.

1. SLVT share (run 041)
=======================

Of the top's 23,513 SLVT cells, 12,017 were hold buffers and 2,283 slew
buffers of the routed repair, which takes only SLVT buffers (record of run
035). Most of them sit on short paths with setup slack to spare. Behind the
repair, every SLVT cell off the clock network whose paths have 60 ps of
setup slack now takes the LVT cell of the same outline and pins, so the
routes stand, and any whose paths then fall under 30 ps goes back. The
margin covers the 20 ps between the flow's extraction and sign-off's on the
stream inputs. The LVT cell is slower at both corners, which only helps
hold.

::

   Vt recovery: SLVT 23513 of 72538 cells (32.4%) before
   Vt recovery: 17538 cells with setup slack of 60 or more go to LVT
   Vt recovery: round 1 takes 191 cells back to SLVT
   Vt recovery: SLVT 6166 of 72538 cells (8.5%) after

Sign-off's slack check read setup +4.5 ps and hold +4.7 ps, as on run 040.

2. Slew between tree cells
==========================

The tree builder holds slew at the register clock pins and leaves the nets
between tree cells to their wires. Every pin over the limit was a tree
buffer's input, or at the top one clock gate's, at the far end of a long
net. In the pipe, the four payload register files' buffers had taken the
level net whose pin stood nearest each of them, a net whose driver stood
80 um from the last of them. At the top, the root buffer of a gated branch
drove its 18 leaf buffers over 247 um of wire.

::

   PIN u_buffer_g_payload_3__u_regfile_u_macro_clock_buffer/A   88.9  terms 10  hpwl  96.6
   PIN clkbuf_leaf_12__016881_/A                                91.0  terms 18  hpwl 101.8

Run 042a tried the tree builder's own limit on the way between tree cells,
on the pipe's tree stage. At 50 um nothing changed. At 30 um every pin was
within 38 ps, but the tree took 17 levels and its insertion delay grew from
239-264 ps to 351-362 ps, which the top's port paths would have paid in
clock derate. At 40 um the delay was 295-313 ps and three pins were still
over. The tree was kept, and its long nets are mended behind it instead
(implementation, section 5.3):

* A register file's buffer takes the leaf input net whose driver then has
  the shortest way to its farthest load.
* A net over the limit gets a copy of its driving buffer, fed from the same
  net, which takes the half of the loads away from the driver. A clock gate
  that drives such a net is sized up instead.
* The copy stands at the centroid of its loads, but no further than 45 um
  from the driver or port of its input net. Unclamped, a copy on a trunk of
  wire buffers at the top drew a 300 um wire, with 242 ps at its input, in
  the first try of run 042b.

Run 042b held every net to 52 ps by the placement estimate at the slow
corner. Sign-off's slack check gave the pipe setup +13.5 ps and hold +9.6 ps
and the top +17.8 ps and +6.8 ps, and one pin was left at each level, the
pipe's root net at 60.0 ps and a single-load net behind two copies at the
top at 64.3 ps. Run 042 added a repeater halfway on the root's own net
where it has a single load, and took clock gates with one load as well. Two
new pins came out over in the pipe, and one at the top:

::

   PIN clkbuf_leaf_0__022360_/A   66.6  net clknet_0__022360_  terms 8  hpwl 112.0  len 147.3
   PIN wire14691/A                95.3  net net14611           terms 2  hpwl 102.0  len 122.7

The first net has no spacing rule from the tree builder, and on such nets
between tree cells the routed slew came out 8 to 10 ps above the estimate,
and 25 ps above it here (41.6 ps estimated at the slow corner). The second
is a span between two of the wire buffers that go on long clock wires every
100 um. Run 043 holds nets that drive only tree cells to 44 ps and buffers
long clock wires every 60 um.

3. Results
==========

The table below gives the figures of each run. Slew is the own check's
largest at any clock-tree pin at the typical corner. Slack is sign-off's
where marked "SO", else the flow's on extracted routes. Run 044 is run 043
with the port registers of section 4, and its pipe is that of run 043.

=====  ========  =====================  ===============  ===============  ======
Run    Level     Clock-tree slew        Setup (ps)       Hold (ps)        SLVT
=====  ========  =====================  ===============  ===============  ======
040    tte_pipe  88.9 ps, 9 pins over   +12.4 SO         +9.2 SO          9.6%
040    tte_top   91.0 ps, 22 pins over  +4.5 SO          +4.8 SO          32.4%
041    tte_top   as run 040             +4.5 SO          +4.7 SO          8.5%
042b   tte_pipe  60.0 ps, 1 pin over    +13.5 SO         +9.6 SO          11.6%
042b   tte_top   64.3 ps, 1 pin over    +17.8 SO         +6.8 SO          5.3%
042    tte_pipe  66.6 ps, 2 pins over   +5.4             +10.2            10.5%
042    tte_top   95.3 ps, 1 pin over    -1.8             +5.4             4.3%
043    tte_pipe  45.1 ps                +18.6 SO         +9.0 SO          10.4%
043    tte_top   44.3 ps                +11.7 SO         +3.0 SO          8.2%
044    tte_top   39.7 ps                +10.0 SO         +4.2 SO          8.5%
=====  ========  =====================  ===============  ===============  ======

The top's routed repair left 16,838 SLVT cells before the Vt recovery in
run 043, against 23,513 in run 041, and the top held 69,747 cells in all
against 72,538. In run 043 the pipe has 11 copies and 69 larger clock gates, and the
top 3 copies and 48 larger gates. No router violation was left at either
level.

4. Whole sign-off runs (runs 043 and 044)
=========================================

The pipe's whole run on run 043 ended in SIGNOFF PASS (setup +18.6 ps, hold
+9.0 ps). The first whole run of the top stopped at the structure and
crossings checks, whose netlist reader refused the final netlist:

::

   ERROR structure    0 of 1 items passed, 18 s
           error run: yosys exited with 1: .../final.v:269590: ERROR: Cannot add
           cell `\net14597_copy1' because a signal with the same name was already
           created at .../final.v:51581.7-51581.21!

A copy of a wire buffer had taken its net's name, since only names of tree
nets (``clknet``) are turned into cell names (``clkbuf``). The equivalence
step and the netlist simulations had read the netlist without complaint.
Such a cell now takes the suffix ``_buffer``. The pipe's DEF came out
unchanged byte for byte, and the top's figures did not move. The second
whole run of the top failed two checks:

::

   FAIL  clocks       22 of 24 items passed, 2381 s
           fail port_skew/func/SS/core_clk: 0.042375 ns (at most 0.0339),
           u_mbist.mbist_done$_DFF_P_/CLK at 0.5535, mean 0.5111; 2 of 2 port
           registers over
   FAIL  levels       0 of 1 items passed, 0 s
           fail tte_pipe: no run of its own has judged this GDS

The two BIST result registers, the only port registers of ``core_clk`` at
the top, sat behind one of the trunks that now carry a wire buffer every
60 um, and the tree builder, which balanced the tree before those buffers
went in, did not see them late. The tree stage's estimate showed them 38 ps
after the mean. Run 044 moves a port register more than 20 ps after the
mean by that estimate one tree level up, onto the input net of its leaf
buffer, where it arrives within 20 ps of the mean (implementation, section
5.2). At the tree stage of run 044 this moved those two registers, from
556.7 and 557.1 ps to 515.5 and 516.1 ps against a mean of 519.5 ps, and no
other of the 89 port registers. The levels check failed because the GDS of
the pipe, rebuilt for the naming fix, carries a new time stamp, so the
pipe's whole run was made again on it.

=========  ==================  ==================  ================  ==============
Level      Setup (ps)          Hold (ps)           IR drop at peak   Power
=========  ==================  ==================  ================  ==============
tte_pipe   +18.6               +9.0                0.51% / 0.46%     49.5 mW
tte_top    +10.0               +4.2                0.92% / 0.87%     262.8 mW
=========  ==================  ==================  ================  ==============

The table gives the whole runs on the pipe of run 043 and the top of run
044 (excerpts in ``runs/signoff/``). Both end in SIGNOFF PASS. The
project's own checks, run on the same layouts, pass: flat timing (setup
+4.0 ps, hold +7.4 ps, in every mode), the scan, reset and BIST
simulations of the final netlists, clock-tree slew (pipe 45.1 ps, top
39.7 ps), the SLVT share (8.5% at the top, 10.1% over the four
pipes and the top) and the IR drop at 1.25 times peak from the workload's
activity (1.54% and 1.34%).

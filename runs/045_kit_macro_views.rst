==============================================================================
Runs 045 to 047: the kit's memory views, and the flow's routed hold
==============================================================================

Up to run 044 the router and sign-off read run-time copies of the register
file and bank views whose M4 supply bars started 0.1 um from the west edge,
where the kit's views start them at 0.048 um, 24 nm from the ends of the
signal pins (record of run 009). A wire passed against the copy could stand
within M4's end-of-line rule of a real bar. From run 045 on, the router and
sign-off read the kit's views unchanged, and the copies are gone. The
Liberty copies without internal power stay, because the specification's
macro power replaces it. Runs 045 and 046 were made in two further
worktrees, run 047 in the main build.

1. Pipe (run 045)
=================

With the kit's 128x64 view and no other change, the pipe's route ended with
83 violations, 78 of them within 0.1 um of a payload register file's west
edge. Each was a pin reached by a via from M5: the via's M4 enclosure
reaches 35 nm past the pin's end, and the router adds an M4 patch for the
layer's minimum area that runs further into the macro, up to 73 nm, onto a
supply bar.

::

   - _021975_ ( u_buffer.g_payload\[2\].u_regfile.u_macro rdata_out[0] ) ...
     + ROUTED M4 ( 100668 2220 ) RECT ( 11 -12 61 12 )
   Short   M4  net:_021975_ net:VSS   ( 100.704 2.208 ) - ( 100.729 2.232 )

Of the view's 210 signal pins, 52 face a bar across the 24 nm gap and 30
more lie within 24 nm of one in y. A via dropped onto such a pin always
breaks the spacing to the bar, while a wire that comes in along M4 from the
west ends where the pin ends and adds no shape of its own near the bar. The
flow now puts a blockage over each such pin (``flow/common/macro_pin_access.tcl``,
624 pins in the pipe), so that those pins are reached along M4 only.

The figures below are the flow's own, from its routed report before the
change of section 3.

==============================================  ==========  ===========
Run 045                                         Violations  Setup (ps)
==============================================  ==========  ===========
A: kit's view, no blockage                      83          +5.8
B: V4 blocked over the 624 pins                 3           +5.8
C: V4 and M5 blocked over the 624 pins          0           +12.2
==============================================  ==========  ===========

In B the router still dropped one via onto ``wdata_in[3]`` of the third
payload register file through the blockage, after it had run an M5 wire
24 um down the column over the pins to reach it. With M5 blocked over the
same pins as well, no wire can run over the pin column, and the route ended
with no violation. The hold of C was +10.4 ps, and no pin was left without a
wire ending inside it.

2. Top (run 046)
================

The bank's view blocks M4 over the whole macro, pins included, so the router
never put a shape between a pin's end and a bar. The three tries below
differ only in the blockage over the bank pins, and read the pipe of run
045 C. Their figures are the flow's own, as in section 1.

==============================================  ==========  ===========  ==========
Run 046                                         Violations  Setup (ps)   Hold (ps)
==============================================  ==========  ===========  ==========
A: V4 and M5 blocked over 1,576 bank pins       0           -75.1        +4.9
B: kit's view, no blockage                      0           -3.4         +6.8
C: V4 blocked                                   0           -9.8         +4.6
==============================================  ==========  ===========  ==========

The blockages cost setup on the write data into the banks (``u_arbiter.write_data``
to ``wd_in`` of banks 6 and 7 in A), and the routed repair's rounds then
stopped converging. The top takes no blockage. In B the repair still gained
4 ps in its third round (-7.7 to -3.4 ps), so the top now takes a fourth.

3. Hold by the flow's own report
================================

On run 044 the flow's routed report read the top's hold at +0.3 ps, against
+5.2 ps in the routed repair's last round and +4.2 ps at sign-off. All 20
worst endpoints were stream inputs into the pipes, led by
``u_pipe0/rx_tdata[30]``. The report read the constraints that the flow
writes at the clock tree step, whose port reference register arrives 5.07 ps
before the one that the repair chooses on the routed wires, so every stream
input lost 5.07 ps. The report now reads the level's own constraints again
on the extracted wires, as the repair does. On the database of run 044 it
then reads hold +5.4 ps and setup +8.3 ps (before: +0.3 and +10.5).

The other candidates were tried one at a time on the 20 endpoints and moved
them by less than a picosecond. Timing the fast corner alone moved them by
0.6 ps, sign-off's parasitics in place of the flow's by up to 0.85 ps, and
the fill step by nothing. Setting the cut layers' resistance, as sign-off
does, left the flow's extraction unchanged. Both the report and the repair
now set it, so that the figures stay the same if the extraction changes.

The top holds 8,727 hold buffers (5 from placement, 1,547 from the clock
tree step, 7,175 from the routed repair). By the worst fast-corner path
through each, they serve these classes of path:

==================================================  ========  ===========================================
Class                                               Buffers   Why the path needs delay
==================================================  ========  ===========================================
Scan shift, flop to scan input                      4,616     about 40 ps from Q to SI against a capture
                                                              clock up to 51 ps later
Stream inputs into the pipes                        2,162     the pipe's view holds 116 to 122 ps at its
                                                              pin, and the input path is 11.5 ps
Pipe lookup requests into the port registers        954       launch at the pipe pin plus 202 ps of
                                                              clock-to-output, capture at 377 ps
Top register to register                            744       capture 93 ps after launch, 89 ps of data
Bank inputs (BIST address, enables, write data)     251       the macro's 50 ps of hold with 10% derate
==================================================  ========  ===========================================

About half of them (4,403) sit on paths with 30 ps or more of hold slack at
the fast corner on the final timing, most of them RVT buffers of the clock
tree step and LVT buffers that the Vt recovery slowed. They cost area and
leakage, not timing, and why they were placed where the paths now have
slack was not established. This is listed as a weakness.

4. Run 047
==========

Run 047 builds both levels in the main build with the kit's views, the pipe
blockages of 045 C, no blockage at the top, four repair rounds at the top
and the new routed report. Both routes ended with no violation. Sign-off's
slack and electrical checks passed at both levels.

===============================  ==============  ==============
Figure                           Runs 043, 044   Run 047
===============================  ==============  ==============
Pipe setup, sign-off             +18.6 ps        +20.5 ps
Pipe hold, sign-off              +9.0 ps         +10.0 ps
Pipe setup and hold, flow        +11.8, +9.4 ps  +12.2, +9.8 ps
Top setup, sign-off              +10.0 ps        +9.0 ps
Top hold, sign-off               +4.2 ps         +4.3 ps
Top setup and hold, flow         +10.5, +0.3 ps  +4.6, +5.1 ps
Top SLVT share                   8.5%            9.0%
===============================  ==============  ==============

::

   Round 3 kept: setup slack -3.357, total -9.840, hold slack 6.293, pins at or over limits 2.
   Round 4 kept: setup slack 4.687, total 0.000, hold slack 5.084, pins at or over limits 3.
   PASS  slack        63 of 63 items passed, 281 s
   figures: period_ns=0.678 setup_slack_ns=0.008962 hold_slack_ns=0.004296

The whole sign-off runs of these layouts, built again from a clean checkout,
are recorded in the record of run 048.

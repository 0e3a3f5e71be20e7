==============================================================================
Runs 030 to 033: repair on extracted routes, macro clock taps and the grids
==============================================================================

Runs 026 and 029 left the pipe with a hold miss on five shift paths, three
late port registers and a static drop twice its share, and left the top with
a minimum-period miss at the pipes, a hold miss on the stream inputs and a
static drop four times its share. Runs 030 to 033 take each of these from its
cause. The sign-off figures below come from runs of single checks
(``signoff run --only``), not from whole runs.

1. Minimum period of the pipe's views
=====================================

The pipe's slow view asked a minimum period of 695 ps, which failed the
top's ``min_period`` check by 17 ps. The view takes the pipe's internal
slack from the flow's own extraction, where the pipe's final report read
-16.95 ps (``g_lane[2].u_lane.header[953]`` to ``u_parse.inner_word[4]``, a
register driving 19.9 fF at 262 ps of slew). Sign-off's extraction gave the
same path 18.3 fF and +1.2 ps, so sign-off passed the pipe while its view
failed the top.

The flow had no repair after detailed routing. It now repairs setup and hold
on extracted wires in the hook after detailed routing, in rounds that are
routed and extracted again, with a setup margin of 5 ps in the pipe. In run
030 two rounds were kept, by the repair's own extraction (log lines in
``tools/routed_repair_log.rst``):

=============  ===========  ==========  =================
Step           Setup (ps)   Hold (ps)   Pins over limits
=============  ===========  ==========  =================
routed         -15.3        +0.3        --
round 1 kept   -2.2         +0.3        --
round 2 kept   +9.5         +2.8        --
=============  ===========  ==========  =================

The slow view's minimum period fell to 668.4 ps (run 030) and 672.0 ps (run
032).

2. Late BIST port registers
===========================

Three ``u_mbist.mismatch_q`` registers were clocked 63 ps after the mean of
the port registers (limit 33.9 ps). Their leaf buffer hung behind a buffer
that repair had put on a long clock net, ``wire11066`` (BUFx6f, RVT, 46 ps
with 68 ps of output slew). That net was long because the payload register
file's own clock buffer tapped it: the tap was chosen by the register nearest
the macro, and the net ran on from that register's leaf buffer to the macro.
The tap is now the leaf-buffer input net with a pin nearest the macro's clock
pin. Run 030 passed port skew at every corner.

3. Hold on the pipe's shift paths
=================================

The pipe's constraints gave its stream inputs a 30 ps hold share for the top.
At global routing the hold repair found no room beside the input registers,
its moves there were taken back, and with them the repair of the rest of the
pipe; five shift paths were left at -4.5 ps at sign-off. The hold of the
stream inputs is now the top's to mend, in its channels. Sign-off's slack
check on run 030 and on run 032:

=====  ===========  ==========  =========================================
Run    Setup (ps)   Hold (ps)   Clocks and electrical
=====  ===========  ==========  =========================================
026    +2.6         -4.5        port skew 63 ps on 3 registers
030    +16.0        +2.2        pass (16 of 16, 19 of 19)
032    +11.0        +9.7        electrical 19 of 19
=====  ===========  ==========  =========================================

4. Static drop
==============

Pipe. The worst nodes of run 026 were the payload register files' clock
buffers, at the ends of rows that stop at a file's halo up to 3.7 um past the
last M5 strap, and the record files' own supply terminals. A core M5 strap
pair now stands 0.1 um inside the row ends at each column of register files,
and the 32x46 files get straps every 1.08 um. Sign-off had also charged every
register file its Liberty power plus the requirements' figure (about 10.6 mW
for a 128x64 file in place of 2.5 mW, 80.8 mW of the pipe's 130.4 mW). The
sign-off configurations now name run-time copies of the memories' Liberty
without power (``flow/macro_power_view.py``), so that the figure stands
alone, as the architecture's power budget states. Sign-off's power and IR
checks on run 032:

::

   PASS  power        49.59 mW on the run test=workload, mode func, corner TT
   drop/VDD  pass  0.57143 % (at most 0.6), 4 mV at clkbuf_leaf_77_core_clk (91.53, 25.11)
   drop/VSS  pass  0.50314 % (at most 0.6), 3.52 mV at clkbuf_leaf_10_core_clk (117.072, 183.06)

Of the pipe's 80 mW fall, 58.7 mW is the memories' Liberty power. The VDD
margin is 0.2 mV.

Top. With one source point on each M9 strap under a bump, most of the drop
was M9 carrying a bump's current along a 1.6 um strap from a 1.6 um point:
with M9's resistance set to nearly zero the worst drop fell from 52.7 to
12.5 mV. M8 and M9 are now straps of 1.776 um, 5.556 um apart, three of each
net under every 16 um bump, with M7 straps every 2.16 um over the pipes, and
the sources are rows of points along each strap under a pad. A grid study on
the routed top of run 029, with sign-off's power of that run, gave:

==========================================  ===========  ===========
Grid and sources                            VDD (mV)     VSS (mV)
==========================================  ===========  ===========
Run 029, one point a strap                  52.7         39.6
Run 029 grid, points along each strap       25.5         27.7
Final grid, points along each strap         8.5          9.4
==========================================  ===========  ===========

The limit at the top is 12.6 mV. These are the study's figures, not
sign-off's.

5. The top's repair on extracted routes
=======================================

In run 031 the top's first round of routed repair stopped on DPL-0038 (a
fence 10 sites short) and was taken back, leaving setup at -69.4 ps (from
``u_pipe0`` to ``g_port[0].u_port.head_q[137]``) and hold at -28.9 ps on the
stream inputs in the flow's final report. The fences now come off before the
routed repair, since every cell already stands where it was routed.

Run 033, on the pipe of run 032 and the new top grid, kept three rounds of
the routed repair, by its own extraction (log lines in
``tools/routed_repair_log.rst``):

=============  ===========  ==========  =================
Step           Setup (ps)   Hold (ps)   Pins over limits
=============  ===========  ==========  =================
routed         -4.1         -8.6        2596
round 1 kept   -23.5        -6.5        50
round 2 kept   -0.1         -6.5        24
round 3 kept   -0.1         -6.5        24
=============  ===========  ==========  =================

The flow's final report then read setup +0.28 ps and hold -8.57 ps, from
``rx3_tdata[508]`` into ``u_pipe3``. The stream inputs' hold is still short
of the 5 ps margin: the repair ran out of rounds. Sign-off's slack and
electrical checks of run 033, run alone, found the stream inputs on both
sides of their window, and the pipes' minimum period met:

::

   fail setup/func/SS: -0.003168 ns (at least 0), rx3_tdata[168] to u_pipe3/rx_tdata[168]; 35 of 32646 endpoints miss, by 0.05174 ns in all
   fail hold/func/FF: -0.004616 ns (at least 0), rx1_tdata[223] to u_pipe1/rx_tdata[223]; 21 of 32597 endpoints miss, by 0.06046 ns in all
   fail slew/func/SS: 8 pins over; worst u_pipe3/scan_out[7] 0.3313 ns (at most 0.32), wire34787/A 0.3313 ns (at most 0.32)

Run 034 repeated the top with five rounds and a hold margin of 10 ps. The
fourth round changed nothing, and sign-off found setup at -4.0 ps on 130
stream inputs and hold at -4.6 ps, so those settings were not kept. The hold
repair on these ends added at most two buffers a round, making room for
them cost setup on the stream inputs, and such passes were taken back. The window of a stream input into a pipe is short on
both sides, which calls for a change of budget or of the pipes' clock
setback, not for more repair.

Sign-off's power and IR checks on run 034, whose grid and floorplan are those
of run 033, with the pipe's recorded 49.6 mW:

::

   PASS  power        4 of 4 items passed (263.35 mW)
   drop/VDD pass 1.0477 % (at most 1.8), 7.33 mV at clkbuf_7_2__f_core_clk (197.154, 171.99)
   drop/VSS pass 1.061 % (at most 1.8), 7.43 mV at g_bank_2__u_bank_u_ram_u_ram_clock_buffer (180.954, 352.08)

On run 033 itself the same checks gave the pipes no power, since no pipe
figure had been recorded yet, and their drop is not quoted. The top was then
rebuilt from the committed settings, and its DEF was the same as run 033's.

6. Whole sign-off run of the pipe
=================================

The pipe of run 032 was then taken through a whole ``signoff run --record``
(``runs/signoff/tte_pipe_run032_whole.txt``):

::

   PASS  slack        54 of 54 items passed, 470 s
   PASS  clocks       15 of 15 items passed, 2045 s
   PASS  ir           2 of 2 items passed, 1460 s
   PASS  drc          3 of 3 items passed, 1109 s
   PASS  lvs          7 of 7 items passed, 488 s
   PASS  gatesim      24 of 24 items passed, 1167 s
   SIGNOFF PASS tte_pipe: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are in ``runs/signoff.csv``. The surviving mutant 105 (a lane's
stream reset stuck inactive) is still alive, within the mutant bars.

7. What was not run
===================

No whole sign-off run was made on the top since run 029. The own checks (flat timing, clock slew, IR estimate, netlist
simulations) were not run on these layouts.

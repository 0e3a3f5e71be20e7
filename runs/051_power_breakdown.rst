==============================================================================
Run 051: where the power and area of release 1.1 go
==============================================================================

Run 051 makes no layout. It splits sign-off's per-instance power of run 050
(its power check's instance table, at the peak workload) by class of cell,
by unit and by the step that placed each buffer, with the area and Vt of
each class, as the starting point for recovering power and area. The tables
come from ``make power_breakdown`` (``scripts/power_breakdown.py``) on the
clean-checkout build of run 050. Power is in mW and covers the standard
cells only. The macros add the specification's 22.0 mW a pipe and 48 mW for
the banks.

1. By class
===========

A clock tree buffer is a buffer or inverter that drives a clock net of the
final layout, which also counts the long-wire and macro clock buffers and
the port registers' clock buffers (52 in the pipe). Hold buffers are those
of the hold repairs. The pipe's classes are given below.

==============================  ======  ======  =======  ========  ======  =====
Class                           Cells   mW      uW/cell  Area      LVT     SLVT
==============================  ======  ======  =======  ========  ======  =====
Flip-flops                      21,754  15.067  0.693    7,958.6   2,129   390
Clock tree buffers              892     7.545   8.458    218.4     0       892
Other buffers and inverters     21,762  2.043   0.094    1,205.3   3,072   2,785
Logic                           46,262  2.698   0.058    5,809.1   11,844  4,200
Clock gates                     208     0.127   0.613    55.6      0       0
Hold buffers                    2,493   0.064   0.026    209.5     1       1
All standard cells              93,371  27.545  0.295    15,456.5  17,046  8,268
==============================  ======  ======  =======  ========  ======  =====

The top's own classes are given below.

==============================  ======  ======  =======  ========  ======  =====
Class                           Cells   mW      uW/cell  Area      LVT     SLVT
==============================  ======  ======  =======  ========  ======  =====
Flip-flops                      13,919  8.604   0.618    5,088.9   264     73
Clock tree buffers              1,182   5.929   5.016    182.0     0       1,182
Other buffers and inverters     22,974  1.557   0.068    1,560.0   8,880   924
Logic                           23,012  0.358   0.016    2,754.6   1,791   368
Clock gates                     70      0.071   1.014    19.1      0       0
Hold buffers                    3,484   0.072   0.021    286.8     1,846   293
All standard cells              64,641  16.592  0.257    9,891.6   12,781  2,840
==============================  ======  ======  =======  ========  ======  =====

The instance table also holds 0.083 mW of taps and decoupling cells in the
pipe, which the totals leave out. With them the pipe reads 27.63 mW.
Leakage is 0.19 mW in the pipe and 0.09 mW at the top, so Vt changes can
recover little power and no area. Clock power (tree and clock pins) is
7.7 mW in the pipe and 6.0 mW at the top.

2. By unit
==========

Registers carry their unit in their names. Every other cell is counted
with the unit of the registers that it feeds. A flop is gated where its
clock comes from a clock gate, and held by an enable where synthesis gave
it a feedback multiplexer instead. The pipe's units are given below.

================  ======  =======  ======  =====  ======  =======  =====  =======  =======
Unit              Cells   Area     mW      Flops  Flop    uW/flop  Gated  Enabled  Tree mW
                                                  mW
================  ======  =======  ======  =====  ======  =======  =====  =======  =======
u_strip           13,942  2,113.8  8.222   2,910  5.273   1.812    0      2,910    2.071
lanes (3)         34,704  5,674.6  7.076   7,614  3.211   0.422    6,459  102      1.772
u_egress          6,848   1,015.9  3.269   1,252  2.232   1.783    0      1,252    0.768
u_ingress         4,376   704.6    1.737   1,181  1.089   0.923    1,156  17       0.456
u_lookup          10,789  2,404.1  1.634   4,524  0.688   0.152    4,360  144      0.623
u_csum            6,138   852.7    1.441   454    0.851   1.875    0      70       0.332
u_beat_sum        3,956   725.2    1.100   997    0.486   0.487    768    26       0.378
u_readout         4,202   763.0    0.934   1,159  0.523   0.451    1,103  16       0.314
u_dispatch        2,081   465.8    0.581   1,056  0.280   0.265    1,024  25       0.109
u_result_select   2,189   363.9    0.306   432    0.140   0.325    431    0        0.060
u_buffer          500     83.8     0.293   135    0.220   1.629    0      135      0.067
u_mbist           649     72.6     0.187   40     0.073   1.829    0      14       0.110
================  ======  =======  ======  =====  ======  =======  =====  =======  =======

``u_strip`` and ``u_egress`` hold 4,162 flops behind enables and no clock
gate. Clocked every cycle, they draw 1.8 uW each against 0.42 uW for a
gated lane flop, and with their share of the tree they take 10.3 mW, 37% of
the pipe. ``u_csum``'s other 384 flops load every cycle by design.

At the top the largest ungated group is the statistics counters in
``u_regs.u_counters``: 896 flops written as a count plus an event bit, so
clocked every cycle, at 1.78 uW each (1.59 mW). The top's other units are
gated for 79 to 93% of their flops, and ``u_mbist`` (88 flops, 0.16 mW) not
at all.

3. Buffers and inverters outside the tree
=========================================

The step that placed a buffer is read from its name. The counts are given
below.

=========================  ==========  ========  =========  =========  =======  ========
Step                       Pipe cells  Pipe mW   Pipe area  Top cells  Top mW   Top area
=========================  ==========  ========  =========  =========  =======  ========
Synthesis                  14,006      0.588     632.1      7,190      0.155    322.5
Timing repair (rebuffer)   6,048       1.323     449.4      5,888      0.633    492.4
Design repair (load_slew)  73          0.016     6.3        4,815      0.489    374.2
Port buffering             1,506       0.110     110.5      5,008      0.277    365.9
Other                      131         0.006     6.6        68         0.003    4.6
=========================  ==========  ========  =========  =========  =======  ========

Every flop of the kit has only an inverted output, and synthesis keeps each
register's polarity, so 9,889 of the pipe's synthesis inverters and 4,216 of
the top's follow a flop's output. At the top, 2,700 of the design repair's
slew buffers sit on the long nets of ``u_merge``'s entry registers, the
banks' action registers and the key registers, which cross the spine.

4. Hold buffers before detailed routing
=======================================

In the pipe the tree stage's repair found 1,381 ends under its 10 ps margin
and added 1,656 hold buffers, and the repair on global routes found 66 ends
under it and added 840. Both repairs by default also pad ends that meet the
margin, as the routed repair did before run 050. At the top the tree stage
added 1,345 with a margin of -10 ps.

On the final layout of run 050 the placement estimate read the pipe's hold
within 2.2 ps of sign-off's extraction at 90% of the 18,313 ends under
30 ps (from 13.6 ps worse to 15.1 ps better at the extremes).

5. What follows
===============

The flops behind enables in ``u_strip``, ``u_egress``, ``u_buffer`` and the
top's counters get clock gates, the hold repairs before detailed routing
mend only ends under their margins, and cells with setup slack to spare
step to a slower Vt. Not checked here: glitch power, which the zero-delay
activity leaves out, and the split of each unit's tree power between its
gated and free branches.

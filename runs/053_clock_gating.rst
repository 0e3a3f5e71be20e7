==============================================================================
Run 053: clock gates on the enabled registers, release 1.2 candidate
==============================================================================

Run 053 puts clock gates on the registers that release 1.1 held by
enables, with the flow of run 052, and is the first layout of release 1.2.
Its figures come from one ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``
from a clean checkout of commit ``f46c5cc`` (97 minutes), and a second whole
sign-off run of the top on the same build at commit ``f2dc708``. Trial
layouts in worktrees (four threads) decided the pipe's tree margin and are
given in section 3. A first clean run of ``2403c80`` was stopped in the
pipe's sign-off, whose rebuilt check failed on the hand-off views of release
1.1, and the views of its build were committed as ``f46c5cc``.

1. Clock gates
==============

Every group of registers held by an enable that the peak workload leaves
idle in a useful share of cycles now loads on every edge of a gated clock,
through the project's gate wrapper with ``scan_en`` as its test enable.
In the peak workload the pipe's stream registers are enabled in 43 to 45%
of cycles and the top's packet counters in 43%, its other counters never.
The pipe has 13 new gates (strip 4, egress 2, buffer, checksum 2, beat sum,
dispatch, lookup 2) and the top 32 (28 counters, the error counter, the
insert engine's sequence, BIST and the table clear). The gated share of
flops is 90.5% in the pipe (70.3% before) and 86.2% at the top
(specification, sections 12.3 and 14.4). Both levels are proved equal to
the frozen RTL with the gates taken as enables (``make equiv_rtl``), and the
locked testbench and the lane checks pass unchanged.

Two gates whose enables held the core reset were taken out again. After
routing, the path from ``core_rst_n`` to the egress control gate's enable
missed by 8.3 ps, since the port has half a period and the gate sees an
early clock.

2. Figures
==========

The figures of run 053 against run 050 are given below. Power is sign-off's
at the peak workload, standard cells only, and area is the standard cells'
(``make power_breakdown``).

====================================  ===========  ===========  ===========  ===========
Figure                                Pipe 050     Pipe 053     Top 050      Top 053
====================================  ===========  ===========  ===========  ===========
Standard-cell power (mW)              27.55        18.58        16.59        15.23
Standard-cell area (um2)              15,456.5     15,094.7     9,891.6      10,003.5
Cells                                 93,371       90,249       64,641       62,386
Flip-flop area (um2)                  7,958.6      7,954.1      5,088.9      5,144.7
Hold buffers                          2,493        4,027        3,484        2,201
Clock gates                           208          221          70           102
====================================  ===========  ===========  ===========  ===========

Both levels ended in SIGNOFF PASS, the pipe with 29 checks and the top
with 30. Sign-off read the pipe's setup at +10.8 ps and its hold at +5.8 ps
(+13.8 and +8.1 ps in run 050), and the top's at +4.9 and +4.8 ps (+7.4 and
+3.6 ps), so no figure fell more than 5 ps. The whole block takes 225.9 mW
at the peak workload (263.1 mW), with the memories at the specification's
figures. Flat timing reads +4.2 ps of setup and +3.1 ps of hold in every
mode, clock-tree slew stays within 58.8 ps at the slow corner, and the own
IR check reads 1.89% on VDD and 1.17% on VSS at 1.25 times peak. Every own
check passed.

The top's first sign-off run stopped in its IR check: the outline had
shrunk, and two bump feed points lay past the end of their M9 straps.
``bump_sources.py`` now keeps a point only where its box lies on the strap,
and a second whole run of the top on the same build passed (commit
``df41e4b``).

3. Hold in the clock-gated pipe
===============================

The gates put the pipe's ingress registers about 43 ps after the mean
clock arrival at the fast corner by the tree stage's estimate (the ingress
data gate's branch against a lane header register's), and the stream
inputs then need that much more delay to the ingress registers. The tree
stage found 1,597 ends under its margin and added 4,089 hold buffers, most
of them on ``u_ingress`` data pins (3,242, against 1,370 before the gates).
Three tree margins were tried on the gated RTL, as given below.

=====================  ============  ============  =================
Figure                 6 ps          8 ps          10 ps, padded
=====================  ============  ============  =================
Tree stage buffers     4,089         3,928         4,267
Routed repair's end    hold 5.9 ps   hold 8.1 ps   hold 8.6 ps
Router violations      5             0             0
Setup (flow, ps)       +9.6          +10.4         +8.6
Cells (flow's count)   89,622        89,628        89,980
=====================  ============  ============  =================

At 6 ps the routed repair fell short of its margin, and its reroute left a
short between a hold buffer's net and a supply bar at a payload register
file pin. The flow takes 8 ps.

4. Not met
==========

The targets below were missed and stand in ``signoff/pending`` with their
figures.

* Standard-cell area, at least 5% lower at each level. The pipe came to
  15,094.7 um2 (2.3% lower) and the top to 10,003.5 um2 (1.1% higher). Flops
  hold 7,954 um2 of the pipe and 5,145 um2 of the top, and the gates remove
  only their enable multiplexers (464 um2 of the pipe's logic). The pipe's
  hold buffers rose by 1,534 (134 um2), and at the top the repair behind the
  tree upsized flops and buffers (rebuffering 492 to 604 um2), because the
  gated pipes' views left the top's paths 98 ps shorter of the period at the
  global routes (-203 ps against -105 ps before repair). Power recovery on
  the global routes (``repair_timing -recover_power 100``) was taken back by
  the repair in the pipe as saving no area, and at the top it left the
  routed hold at 3.9 ps. The top's other tries are in the record of run 052.
* The top's own standard-cell power, at least 10% lower: 15.23 mW, 8.2%
  lower. A trial top on the pipe views of release 1.1 read 14.42 mW. The
  difference is the repair buffers and flop sizes above.
* The top's routed hold margin of 8 ps by the flow's extraction: 7.7 ps.
  The routed repair's third and fourth rounds were taken back, as costing
  more in total slack and limits than they gained.

The pipe's standard-cell power (18.58 mW against 27.55 mW, 32.6% lower) and
the whole block's power (225.9 against 263.1 mW) meet their targets.

5. Not checked
==============

The release runs (``signoff run --release``) were not made, and sign-off's
drc check ran at its own seed only, on 55 of the pipe's 273 windows and
335 of 1672 of the top's (design review, R4). Continuous integration passed
on commit ``3462095`` in 41.8 minutes, but alongside this run, so its time
alone was not measured. Glitch power is left out of every power figure.

==============================================================================
Runs 035 to 040: the stream inputs' window at the top
==============================================================================

Run 033 left the top short on both sides of the stream inputs' window, setup
-3.2 ps at the slow corner and hold -4.6 ps at the fast corner, and 8 pins at
the pipes' ``scan_out[7]`` over the slew limit. Runs 035 to 039 take these
from their causes. The sign-off figures below come from runs of the slack and
electrical checks alone (``signoff run --only slack,electrical``).

1. Slew at the pipes' scan outputs
==================================

The last flop of scan chain 7 stands far from its port, and the chain's end
buffer stood beside that flop, so the port's view drove every top-level load
through 34 fF of the pipe's own wire (272 ps of output transition at the
smallest load of the slow view). Each ``scan_out`` port now gets a BUFx4
beside its pin. In run 035 no output of the slow view exceeds 114 ps at the
smallest load (``ev_csum_bad``), and the top's slew check passes in every
run from 038 on. The pipe's own slack check of run 035 gave setup +12.4 ps
and hold +9.2 ps.

2. What sets the window
=======================

A stream input passes the top through a port buffer into a pipe, so its
setup and hold at the top depend only on where the pipe's clock pin stands
against the mean clock arrival of the top's registers, from which the port
budgets count. In run 033 the pipes were set back behind five or six BUFx2,
and the fast corner asked for hold buffers on the stream inputs. Those
buffers were RVT, whose delay grows about 2.6 times from the fast corner to
the slow one, and they took the setup (run 033, sign-off):

::

   0.0000    0.8416 v input external delay
   0.0021    0.8437 v rx3_tdata[168] (in)
   0.0299    0.8737 v hold33907/Y (BUFx2_ASAP7_75t_R)
   0.0389    0.9125 v hold28434/Y (BUFx4_ASAP7_75t_R)
   0.0429    0.9554 v hold18841/Y (BUFx4_ASAP7_75t_R)
                                        -0.0032   slack (VIOLATED)

The set-back was chosen at the tree stage, to even out the setup slack into
and out of each pipe, and nothing held it to the stream inputs' hold.

3. Runs 035 to 038
==================

Run 035 stopped the set-back where the stream inputs' hold, at the tree
stage, would fall under 10 ps. The pipes got two or three buffers, and the
layout fell apart at global routing: the repair there found setup at -239.5
ps and hold at -115 ps on registers inside the top, and the routed repair
ended at -74.4 ps. On the global routes the clock tree was 20 to 40% slower
than on the extracted routes (the trunk buffer ``wire14222`` 103.5 ps against
81.2 ps), so the mean arrival of the top's registers moved from 534 ps to
719 ps at the slow corner, and 2,548 hold buffers went in for misses that the
routed tree does not have.

Run 036 left hold out of the repair on global routes (and, in a second try,
the whole repair there). The routed repair ended at -44.9 ps (-46.8 ps),
with the stream inputs at -13 to -20 ps of setup and +25 to +29 ps of hold,
by the flow's own extraction. The window was now wide enough, but placed
too early: the tree stage had foretold the stream inputs' hold 10 to 15 ps
worse than the extracted routes gave it.

Run 037 was the rule of run 033 on the pipe of run 035, for comparison:
five buffers at each pipe, and the flow's final report at setup -0.1 ps and
hold -7.1 ps on the stream inputs.

Run 038 let the set-back go on until the stream inputs' hold at the tree
stage would fall under -10 ps, and under -15 ps in a second try, with hold
buffers before routing only for misses beyond -10 ps. Sign-off's slack check:

=====================================================  ===========  ==========
Set-back (buffers at pipes 0 to 3)                     Setup (ps)   Hold (ps)
=====================================================  ===========  ==========
4, 5, 4, 5                                             -7.1         +6.1
5, 5, 5, 5                                             -19.6        +5.4
5, 5, 5, 5, SLVT repair buffers, setup margin 5 ps     -18.5        +5.3
=====================================================  ===========  ==========

In the second try the flow's own extraction read the stream inputs at 0.0 ps
of setup, where sign-off read -19.6 ps. The same timing with sign-off's
parasitics read -19.65 ps, so the difference is in the extraction: the
register at the top's mean clock arrival came 20 ps later with sign-off's.

4. Run 039: the clock wire buffers
==================================

Both windows in run 038 lost most of their width to two buffers that
``repair_clock_nets`` had put on long wires of the top's tree, in RVT where
the tree is SLVT (sign-off, slow corner, run 038):

::

   0.0697    0.2181 ^ wire14222/Y (BUFx3_ASAP7_75t_R)
   0.0743    0.3520 ^ wire14223/Y (BUFx3_ASAP7_75t_R)

They lie on the way to most of the top's registers, not to the pipes' clock
pins, and took 144 ps at the slow corner and 68 ps at the fast one. Every
RVT or LVT buffer on a clock net after the tree is now a BUFx12f in SLVT (8
buffers at the top, none in the pipe). With that, the set-back stops at one
or two buffers:

::

   Block clock delay: u_pipe0 behind 1 BUFx2_ASAP7_75t_SL, slack in 3.3 to 20.3 ps, out 29.8 ps, stream hold 23.1 to 12.4 ps
   Block clock delay: u_pipe1 behind 2 BUFx2_ASAP7_75t_SL, slack in -4.6 to 24.3 ps, out 17.8 ps, stream hold 23.9 to 5.6 ps

The rounds of the repair, by its own extraction (log lines in
``tools/routed_repair_log.rst``):

=============  ===========  ==========  =================
Step           Setup (ps)   Hold (ps)   Pins over limits
=============  ===========  ==========  =================
routed         -47.5        -10.7       5305
round 1 kept   -7.5         +6.3        81
round 2 kept   +17.1        +5.3        0
=============  ===========  ==========  =================

By the flow's own extraction the stream inputs have +17.5 to +21.0 ps of
setup and +15.6 to +21.0 ps of hold at every pipe. Sign-off's slack and
electrical checks, run alone on this layout:

::

   figures: period_ns=0.678 setup_slack_ns=0.017252 hold_slack_ns=0.005311

Both checks failed only on the pending rows of run 033, which no longer
match a miss, and those rows were removed. Run 039 is the build of the
committed settings, whose DEF at both levels is the same as that of the run
checked.

The settings kept are the SLVT clock wire buffers, the set-back held at the
stream inputs' hold of 0 ps by the tree stage's estimate (with -10 ps the
layout is the same), hold buffers before routing only for misses beyond
-10 ps, no hold repair on global routes, and SLVT buffers with a 5 ps setup
margin in the routed repair.

5. Whole runs and the grid at the banks' row ends
=================================================

The pipe of run 039, which is that of run 035, ended its whole sign-off run
(``--record``) in SIGNOFF PASS with 27 checks passed: setup +12.4 ps, hold
+9.2 ps, 49.5 mW, and a static drop of 0.56% on VDD and 0.50% on VSS
(``runs/signoff/tte_pipe_run039_whole.txt``).

The top's whole run on run 039 passed 27 checks, setup +17.3 ps and hold
+5.3 ps among them, and failed the static drop at one spot
(``runs/signoff/tte_top_run039_whole.txt``):

::

   fail drop/VDD: 2.2076 % (at most 1.8), 15.5 mV at clkbuf_leaf_4_core_clk (181.278, 171.99)
   fail drop/VSS: 1.8373 % (at most 1.8), 12.9 mV at clkbuf_leaf_4_core_clk (181.278, 172.26)

Only six nodes were past the limit, all on one row that starts at a bank's
halo at x = 180.4 um, whose nearest M5 strap stands at 185.1 um. The clock
leaf buffer at the row end drew its current through 4.7 um of M1 rail. Run
040 adds an M5 strap pair 0.1 um inside the row ends at both sides of every
bank, as the pipe has at its register files. The top was laid out again from
the floorplan, and its set-back came out at three or four buffers. Sign-off's
slack, electrical and IR checks, run alone on run 040, passed with setup
+4.5 ps, hold +4.8 ps and a drop of 6.2 mV (0.88%) on VDD and 6.5 mV (0.93%)
on VSS. The whole sign-off run of run 040 (``--record``) then ended in SIGNOFF
PASS with 29 checks passed (``runs/signoff/tte_top_run040_whole.txt``):

::

   SIGNOFF PASS tte_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +4.5 ps, hold +4.8 ps, 263.4 mW, and a drop of 0.89% on VDD and
0.94% on VSS.

=====  ============  ============  =============  ==============  ======================
Run    Setup (ps)    Hold (ps)     Slew           Drop VDD, VSS   Checked by
=====  ============  ============  =============  ==============  ======================
033    -3.2          -4.6          8 pins over    --              sign-off, checks alone
039    +17.3         +5.3          pass           2.21%, 1.84%    sign-off, whole run
040    +4.5          +4.8          pass           0.89%, 0.94%    sign-off, whole run
=====  ============  ============  =============  ==============  ======================

The routed repair's SLVT buffers bring the top's SLVT share to 32.4% of its
cells in run 040 (23.6% in run 039), over the 32% target of the own layout
check. That miss is listed; over the four pipes and the top together the
share is 13.2%.

6. What was not run
===================

Runs 035 to 038 were stopped at the slack check or at the flow's own report
and were not carried further. The project's own IR estimate was not run on
runs 039 and 040. Continuous integration passed on the settings of
run 040 in 34.0 minutes.

==============================================================================
Run 055: hold ECO on the routed top, DRC at further seeds
==============================================================================

Run 055 closes the top's routed hold margin, which run 054 missed by
0.04 ps, with an ECO at the end of the routed stage, and runs sign-off's drc
check at further seeds on the final layouts. The pipe keeps the layout of
run 054. The figures come from one
``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at commit ``e306fe8``,
on a build of the same thread count made from the sources at that commit.
Two trials came first (runs 055a and 055b). After the run, the routed
scripts and checks were changed to extract through one shared procedure
(commit ``7022da2``). A build of that commit from run 055's floorplans gave
final DEFs, netlists and parasitics equal to the run's at both levels, and
the same clock slew and IR figures.

1. The miss
===========

The top's margin of 8 ps by the flow's extraction is derived in the
implementation notes, section 5.2. In run 054 the routed report read
7.96 ps, at the scan input of ``g_bank[2].u_bank.read_data_q[156]``, whose
scan predecessor in the same bank feeds it directly. The routed repair's
last round had read 8.06 ps there on its working extraction, which prices
only the nets that can decide timing exactly, and Vt recovery ran behind it.
A full extraction of the routed database before fill read 7.94 ps.

2. The ECO
==========

The routed stage now ends with an ECO on the full extraction
(``flow/common/routed_hold_eco.tcl``). Each end under the margin plus
0.5 ps takes one ``BUFx2`` in SLVT before its pin, where setup through the
end has room for it. All other cells stay locked, the new buffers are
legalized, and only the split nets are routed again.

In run 055a both levels took the ECO. The pipe buffered 8 ends and routed
to +8.55 ps of hold with its setup unchanged, but its timing views changed
in their last digits, and the top built on them came out otherwise: its
routed repair started from -124.8 ps against -94.0 ps, and it ended at
-0.2 ps of setup with 71,805 cells against 65,279. The pipe's routed margin
is a setting of its repair rather than a target, and its hold at sign-off is
judged by sign-off, so the pipe takes no ECO and keeps the layout of run 054,
which the build reproduced to the byte in its DEFs and views.

In run 055b the top took the ECO with 30 ps of setup required at an end.
It buffered 106 ends, 68 of them stream inputs of the pipes, and the
tightest of those fell from 32.9 to 18.0 ps of setup by the flow's
extraction. Vt recovery keeps 30 ps of setup on every path it slows, for
the difference between the flow's extraction and sign-off's (implementation
notes, section 7), so an end now needs 50 ps, which leaves 30 ps behind the
buffer.

=========================  ===========  ===========  ===========
Figure (flow's             Run 054      Run 055b     Run 055
extraction, top)
=========================  ===========  ===========  ===========
Ends buffered              --           106          90
Stream inputs buffered     --           68           52
Setup                      +9.4 ps      +9.4 ps      +9.4 ps
Hold                       +7.96 ps     +8.2 ps      +8.17 ps
Router violations          0            0            0
Cells (flow's count)       65,279       65,385       65,369
=========================  ===========  ===========  ===========

The 16 stream inputs that kept no buffer read 8.06 to 8.50 ps of hold
before the ECO. The routed report of run 055 reads +8.17 ps at the scan
input of ``u_stash.g_entry[3].key_q[141]``, and the next end +8.49 ps.

3. Figures
==========

Both levels ended in SIGNOFF PASS, the pipe with 29 checks and the top with
30, and every own check of the project passed. The pipe's sign-off figures
equal those of run 054. The top's are given below against run 054. Power is
sign-off's at the peak workload, standard cells only, and area is the
standard cells' (``make power_breakdown``).

====================================  ===========  ===========
Figure (top)                          Run 054      Run 055
====================================  ===========  ===========
Setup at sign-off                     +11.2 ps     +11.2 ps
Hold at sign-off                      +3.3 ps      +3.6 ps
Routed hold by the flow               +7.96 ps     +8.17 ps
Port registers from the mean (SS)     6.4 ps       6.4 ps
Standard-cell power (mW)              14.34        14.34
Standard-cell area (um2)              9,932.9      9,939.4
Cells                                 65,284       65,374
Hold buffers                          3,880        3,970
SLVT share                            6.6%         6.8%
Largest clock-tree slew, TT           39.7 ps      39.7 ps
====================================  ===========  ===========

The whole block takes 221.9 mW at the peak workload, as before. Flat timing
reads +9.4 ps of setup and +8.0 ps of hold in every mode, and the own IR
check 1.94% on VDD and 1.19% on VSS at 1.25 times peak, as in run 054. The
90 buffers cost 6.5 um2 of the area target, which stays missed.

4. DRC at further seeds
=======================

Sign-off's drc check runs the deck on a sample of windows of at most
10 um a side, 55 of the pipe's 273 and 335 of the top's 1,672, drawn by its
seed. It was run alone (``signoff run ... --only drc --seed N``) at seeds 1
to 10 on the pipe and at seeds 1 to 6 on the top, on the final layouts of this
run. Every run passed, with no marker outside the rules that stock blocks
break. With the whole run's own draw, the pipe's draws covered 209 of its
273 windows and the top's about 870 of 1,672, by the centres of the clipped
layouts (``scripts/drc_windows.py``). A top draw took 65 to 135 minutes on
three to six cores, beside other runs. The top's seeds 7 to 10 were not run.

5. Not met
==========

The targets below stay missed and stand in ``signoff/pending`` with their
figures.

* Standard-cell area, at least 5% below release 1.1: pipe 15,043.4 um2
  against 14,684, top 9,939.4 um2 against 9,397 (record of run 053).
* Sign-off's drc check at ten further seeds (design review, R4): the top's
  seeds 7 to 10 were not run.

6. Not checked
==============

The release runs (``signoff run --release``) were not made. Glitch power is
left out of every power figure. Continuous integration was not run on the
commits of this run.

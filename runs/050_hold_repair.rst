==============================================================================
Run 050: hold mended only under the margin at the top
==============================================================================

The record of run 045 left open why about half of the top's hold buffers
sat on paths with 30 ps or more of hold slack. Run 050 finds the cause in
the routed repair, changes its setting and the top's hold margin, and signs
the top off again from a clean checkout. The pipe's layout is unchanged.

1. Hold buffers of run 049
==========================

The top of run 049 holds 11,161 hold buffers: 1,345 from the clock tree
step, all RVT, and 9,816 from the routed repair, of which the Vt recovery
later made 6,441 LVT. The count in the record of run 045 (8,727) was taken
on run 047. Each buffer was timed by the worst path through it, on sign-off's
parasitics, in each mode and at both corners. At the slow corner every one
has 45 ps of hold slack or more, so only the fast corner matters. The table
gives the buffers by class at the fast corner.

==================================  ======  ==================  ==========  ==============
Class                               All     30 ps or more in    From the    From the
                                            every mode and      tree step   routed repair
                                            corner
==================================  ======  ==================  ==========  ==============
Scan shift                          5,813   3,024               713         2,311
Stream inputs into the pipes        3,327   320                 11          309
Top register to register            1,774   1,521               216         1,305
Bank inputs                         176     73                  27          46
Pipe requests into port registers   71      71                  0           71
Total                               11,161  5,009               967         4,042
==================================  ======  ==================  ==========  ==============

Only 102 buffers are needed in one mode and not in another (7 in shift, 95
bank inputs in BIST), so the mode is not the cause.

2. Cause
========

The top's layout was taken back to the state that the routed repair found:
the routed repair's buffers removed, the Vt recovery's cells made SLVT again,
and the changed nets routed and extracted. This copy read worst hold -22.5
ps and total -1,150 ps, against -23.0 and -1,126 in the repair log of run
049. The copy is close but not exact, since 10,888 cells were made SLVT
again against the 13,193 that the Vt recovery's log counts, and the
repair's 878 resized cells were kept. Hold repair alone at the 5 ps margin then gave these figures.

==================================  ==========  ===========  ================
Hold repair at 5 ps on the copy     Buffers     Worst hold   Median after, at
                                                             ends that missed
==================================  ==========  ===========  ================
Default                             9,368       6.3 ps       30.0 ps
Only ends under the margin          1,544       5.0 ps       11.5 ps
==================================  ==========  ===========  ================

By default the repair also pads ends that already meet the margin, and
takes ends that miss it well past it. Of its 9,368 buffers, 5,783 went to
4,434 ends that had 5 to 30 ps already (``g_bank[7].u_bank.key_q[22]/SI``,
13.5 ps before and 34.2 ps after two buffers). The Vt recovery explains
about 1,050 of the buffers with 30 ps or more, since LVT buffers are slower
at the fast corner, and the tree step's buffers reach 30 ps only on paths
that the routed repair padded as well. Their median slack was 3.8 ps on
the extracted routes before the routed repair.

3. Fix and margin
=================

The routed repair now mends hold only at ends under the margin. With the
padding gone, the margin has to cover what the flow's figure leaves out:
sign-off's extraction, which read hold up to 4.2 ps below the flow (run
044), and flat timing, which read the stream input ``rx1_tvalid`` 5.2 ps
below sign-off on run 049, because sign-off times the pipes by their views.
The whole routed repair and Vt recovery were run on the copy at four
margins, and flat timing was read on three of them (functional mode, fast
corner).

==============================  ========  ===========  ==========  ==========
Routed repair on the copy       Hold      Setup, flow  Hold, flow  Hold, flat
                                buffers
                                added
==============================  ========  ===========  ==========  ==========
Default, 5 ps                   9,574     +10.5 ps     +6.2 ps     +2.1 ps
Under the margin, 6 ps          1,872     +13.3 ps     +6.1 ps     not run
Under the margin, 8 ps          2,777     +9.5 ps      +8.0 ps     +6.3 ps
Under the margin, 10 ps         3,805     +6.9 ps      +10.1 ps    +4.1 ps
==============================  ========  ===========  ==========  ==========

At 6 ps a stream input could stand near zero by flat timing, and at 10 ps
the buffers on the stream inputs cost 2.6 ps of setup, because setup and
hold share the stream window. The top takes 8 ps.

4. Run 050
==========

Run 050 builds the top again with that setting. The routed repair added
2,139 hold buffers in three rounds, and the Vt recovery made 8,615 cells
LVT and took 174 back.

==================================  ==============  ==============
Top                                 Run 049         Run 050
==================================  ==============  ==============
Cells, fill, decap and taps aside   72,430          64,636
Standard cell area                  10,506 um2      9,892 um2
Hold buffers                        11,161          3,484
SLVT share of the top's cells       10.3%           4.4%
Setup and hold, flow                +12.9, +6.1 ps  +7.5, +8.0 ps
Setup and hold, sign-off            +10.2, +3.1 ps  +7.4, +3.6 ps
Setup and hold, flat timing         +6.4, +2.5 ps   +1.4, +4.3 ps
Router violations                   0               0
==================================  ==============  ==============

The sign-off figures are those of the whole runs below. The worst flat
setup path is the top's ``mbist_done`` output. Flat timing takes the
output's reference register from the mean clock arrival over the whole
design, which lies among the pipes' registers, 108 ps before the
``mbist_done`` register, where sign-off reads 66 ps of slack on it.

The clock tree step's 1,345 buffers were left as they are. The pipe's
routed repair added no hold buffer in run 049, so the setting does not
change it, and its layout came out the same.

5. Sign-off from a clean checkout
=================================

Run 050 was then built again by ``make signoff NUM_CORES=8`` from a clean
checkout of commit ``44e2fc6``, with ``--record``, in 94 minutes. Both final
DEFs equal those of the main build, and the committed hand-off views equal
the rebuilt ones. Both levels ended in SIGNOFF PASS (pipe 29 checks, top 30)
and every own check passed.

::

   PASS  slack        63 of 63 items passed, 276 s
   figures: ... cell_area_um2=9891.6 wire_length_um=1.1192e+06 power_mw=263.13 period_ns=0.678 setup_slack_ns=0.007419 hold_slack_ns=0.003584 ...
   SIGNOFF PASS tte_top: 30 passed; not applicable: frozen, antenna, faults, record
   pass  tte_top VDD 10.0 mV at 1.25 x peak power (1.42% of 0.70 V, 8.0 mV at peak scaled linearly), limit 3.0%
   pass  tte_top VSS 9.7 mV at 1.25 x peak power (1.39% of 0.70 V, 7.8 mV at peak scaled linearly), limit 3.0%

The top's port registers lie within 25.9 ps of the mean clock arrival
(25.7 ps in run 049), its IR drop at peak is 0.81% on VDD and 0.84% on VSS
as before, and its power is 263.1 mW against 263.4 mW. The mutant and
coverage figures are unchanged.

The release runs (``signoff run --release``) on the same build, with the
record of commit ``67d0525``, ended in SIGNOFF PASS at the pipe (30 checks,
39 minutes) and at the top (31 checks, 71 minutes), and every recorded
figure passed the record check::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tte_pipe: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tte_top: 31 passed; not applicable: frozen, antenna, faults

Not done in run 050: the hold repair of the clock tree step still pads ends
that meet its margin and was left unchanged, and the pipe's hold buffers
were not examined.

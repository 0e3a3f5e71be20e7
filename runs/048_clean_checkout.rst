==============================================================================
Runs 048 and 049: sign-off from a clean checkout, and the pipe's port skew
==============================================================================

Run 048 cloned main at commit ``2a72d9a`` into a new folder whose ``build/``
was an empty link, and ran ``make signoff NUM_CORES=8``. Both levels were
built from the sources to GDS, and the hand-off views came out byte for byte
equal to the committed ones, which had been written from the main build of
run 047. The run then stopped twice.

1. Record and release in one run
================================

The first try passed ``--record --release`` to both sign-off runs, and
sign-off refused both at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff`` was started again in the same folder with ``--record``
alone, and the release runs follow the recording runs.

2. Port skew in the pipe
========================

The pipe's whole run failed one check of 29::

   FAIL  clocks       11 of 15 items passed, 1394 s
         fail port_skew/func/SS/core_clk: 0.043114 ns (at most 0.0339),
         u_dispatch.header_low_q[131]$_DFF_P_/CLK at 0.2088, mean 0.2519; 1 of 3084 port registers over

``header_low_q[131]`` is the end of a scan chain, so its clock is bound by
the scan port budget in the functional mode. It stands behind the clock
gate of the dispatch's low header half, whose branch the tree builder hung
from a shallow leaf: its registers are clocked at 191 ps (early) and 227 ps
(late) at the slow corner, against a mean of 252 ps. Runs 043 and 044 had
the same register within the bar. The kit's register file view and the
blockages beside it moved the tree enough to take it over.

The top's rule for late port registers (record of run 041) was made common
to both levels (``flow/common/port_register_clock.tcl``), with a second part
for early ones: a port register more than 20 ps before the mean by the tree
stage's estimate gets ``BUFx2`` SLVT buffers of its own on its clock pin, one
at a time, until it lies within 20 ps. The first try of run 049 also moved
late pipe port registers up one level, and named every scan port: 142
lookup request registers then moved onto a few upper nets, which ran slow,
and 60 came out up to 48 ps late. The scan enable reaches every register,
so it made all 21,754 of them port registers. The pipe now moves no late
register, and names the chain ends only.

===============================================  ===========  =============
Pipe port skew at the slow corner                Run 047      Run 049
===============================================  ===========  =============
Worst port register from the mean                -43.1 ps     -20.8 ps
Port registers over 33.9 ps                      1            0
Early port registers given buffers               --           17 (18
                                                              buffers)
``header_low_q[131]`` from the mean              -43.1 ps     -6.3 ps
===============================================  ===========  =============

The figures of run 049 are the project's own reading of the flow's
extraction, with the mean and the registers taken as sign-off takes them;
on the layout of run 047 that reading gave sign-off's -43.1 ps exactly.

3. Run 049
==========

Run 049 cloned main at commit ``bca9239``, which holds the rule above and
the hand-off views written from the main build of the same flow, into a new
folder with an empty build link, and ran ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record``. The layouts were the same as the main build's, the
final DEFs of both levels equal line for line, and every committed view
passed sign-off's rebuilt check. Both whole runs ended in SIGNOFF PASS.

::

   SIGNOFF PASS tte_pipe: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS tte_top: 30 passed; not applicable: frozen, antenna, faults, record

======================================  ==============  ==============
Figure (sign-off)                       Pipe            Top
======================================  ==============  ==============
Setup, slow corner                      +13.8 ps        +10.2 ps
Hold, fast corner                       +8.1 ps         +3.1 ps
Port registers from the mean (SS)       21.0 ps         25.7 ps
Clock-tree slew, typical                44.4 ps         38.8 ps
IR drop at peak, VDD and VSS            0.49%, 0.50%    0.81%, 0.84%
Power at the peak workload              49.6 mW         263.4 mW
Mutants, all and control                100%, 95%       93.3%, 95%
Die area                                27,419 um2      168,622 um2
======================================  ==============  ==============

The top's hold of +3.1 ps by sign-off stands 3.0 ps below the flow's +6.1
ps, within the 4.2 ps that the routed hold margin allows for (implementation
notes, section 5.2). The pipe's setup came out at +13.8 ps, against +20.5 ps
in run 048, and the flow's own figure fell alike (+12.2 to +6.0 ps); the
cause was not traced. Continuous integration
(``.ci/run`` from a fresh clone with an empty home folder) passed on the
same commit in 50.8 minutes, while run 049's layout and pipe sign-off shared
the machine.

4. Release runs
===============

The recording runs wrote their figures to ``runs/signoff.csv`` (commit
``dda0f8e``). ``signoff run --release`` then ran on the same build, one level
at a time, the top first, and compared every main figure with that record.

::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tte_top: 31 passed; not applicable: frozen, antenna, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tte_pipe: 30 passed; not applicable: frozen, antenna, levels, faults

A release leaves nothing open; ``signoff/pending`` was empty throughout.

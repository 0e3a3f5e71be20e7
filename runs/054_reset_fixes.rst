==============================================================================
Run 054: reset fixes at the top, the pipe's stream budgets restored
==============================================================================

Run 054 lays out both levels again after two changes. The top's register
file now rejects a key command whose operands a core reset has cleared, and
the insert engine reads an empty stash entry as zeros. The pipe's stream
budgets are those that the specification derives in section 4.1, 365 ps on
``rx_*`` and ``rx_tready`` and 330 ps on ``tx_*`` and ``tx_tready``, against
330 and 295 ps before. On the RTL before the fixes, an insert whose
``COMMAND`` write met a core reset ran on the cleared words, reported
``CMD_STATUS`` 0x000 and left the all-zero key in the table, and empty stash
entries returned their old keys and actions after a core reset (unknown bits
after power-up). The testbench's new checks fail there with those values and
pass on the fixed RTL. The run's figures come from one
``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at commit ``9de7a6d``, on a
build of the same thread count, made from the sources at that commit. A
clean checkout of the earlier commit ``ee3a65f`` gave final
DEFs equal to that build's at both levels. Two trial layouts came first and
are given in sections 2 and 3 (runs 054a and 054b).

1. Pipe stream budgets
======================

The pipe was laid out with the layout's 30 ps of setup in hand on top of the
restored budgets, so its stream inputs were built against 395 ps and its
stream outputs against 360 ps. Its synthesis, placement and routing closed
at the first try. By the flow's extraction, with the budgets alone, the
stream ports keep the setup slack below.

=====================  ==========  ==========
Ports                  Setup (ps)  Hold (ps)
=====================  ==========  ==========
``rx_*`` inputs        +37.3       +8.9
``tx_tready``          +47.3       +19.9
``tx_*`` outputs       +73.8       +41.8
``rx_tready``          +73.2       +75.6
=====================  ==========  ==========

Sign-off's slack check reads the restored budgets from the sign-off
configuration and passes (+18.6 ps of setup, +7.5 ps of hold).
The budgets now compose with the top's: the top's port buffer (45 ps by its
Liberty table), its channel wire and the clock allowance of 10 ps, which the
top holds by setting the pipes' clock pins back behind its tree.

2. A detoured clock net at the top
==================================

The first top with the reset fixes (run 054a) routed to -14.7 ps of setup
and -22.4 ps of hold by the flow's extraction, and ten clock-tree pins broke
the 60 ps slew limit, with 109 ps at the worst. All of them lay on one net
of the arbiter's write-data branch, from a ``BUFx12f`` in the centre channel
to 13 leaf buffers up to 40 um north and south of it. The router could not
climb out of the channel there and led the net round its east side, so that
the path to the far leaves held 2.2 kOhm. The estimates missed it, as given
below.

=======================  ==========  =======  ===========
Figure                   Placement   Global   Extracted
                                     routes
=======================  ==========  =======  ===========
Slew at the far leaf     42.2 ps     75.8 ps  113.6 ps
Wire capacitance         21.6 fF     --       30.3 fF
=======================  ==========  =======  ===========

The write-data registers took their clock 118 ps after the stash and insert
registers that feed them, so their scan and data inputs missed hold, and
the routed repair could not mend them in four rounds. Every other clock net
read at most 59 ps extracted at the slow corner. The layout tool's own
repair of a routed tree brought the slew down, but lost setup in both of
its rounds and took them back (tools notes, section 4).

The mending of the tree stage (implementation notes, section 5.3) now runs
again before the routed repair, on extracted wires. It copied the net's
driver among the far half of its loads and then one leaf buffer, moved only
the new cells and routed only the changed nets. The routed repair then
reached the figures below (flow's extraction, run 054b).

=========================  ============  ============
Figure                     Run 054a      Run 054b
=========================  ============  ============
Setup                      -14.7 ps      +21.5 ps
Hold                       -22.4 ps      +7.7 ps
Hold TNS                   -911.3 ps     0
Largest clock-tree slew,   109.1 ps      44.6 ps
typical corner
Router violations          0             0
Cells (flow's count)       64,491        67,285
=========================  ============  ============

The pipe has no such net. On the pipe views of section 3 the top's tree
came out otherwise, and the final top needed no such mending.

3. Late port registers in the pipe
==================================

The whole sign-off run of the pipe of run 054b, from a clean checkout of
``ee3a65f``, failed its port skew check alone. Three BIST result registers
(``u_mbist.mismatch_q[3:1]``) stood 45.5 ps after the mean clock arrival at
the slow corner, against 33.9 ps, behind a leaf buffer whose input lay 6 ps
after the mean. The pipe's tree stage moves no late port register, because
by the placement estimate 142 of them once moved onto a few nets that then
ran slow (record of run 048).

On extracted wires before the routed repair, a port register more than
25 ps after the mean now moves one level up at both levels, and only its two
clock nets are routed again. The flow's extraction read the three registers
45.3, 41.5 and 41.5 ps after the mean, and the next port register 24.7 ps.
The pipe moved those three and routed to +7.3 ps of setup and +8.0 ps of
hold, as before, and sign-off's clock check of that layout passed. The top
on the new pipe views routed to +9.4 ps and +8.0 ps with no router violation,
moved no port register and copied no tree buffer.

4. Figures
==========

Both levels ended in SIGNOFF PASS, the pipe with 29 checks and the top with
30, and every own check of the project passed. The figures of run 054
against run 053 are given below. Power is sign-off's at the peak workload,
standard cells only, and area is the standard cells' (``make
power_breakdown``).

====================================  ===========  ===========  ===========  ===========
Figure                                Pipe 053     Pipe 054     Top 053      Top 054
====================================  ===========  ===========  ===========  ===========
Setup at sign-off                     +10.8 ps     +18.6 ps     +4.9 ps      +11.2 ps
Hold at sign-off                      +5.8 ps      +7.5 ps      +4.8 ps      +3.3 ps
Port registers from the mean (SS)     22.9 ps      23.1 ps      9.4 ps       6.4 ps
Standard-cell power (mW)              18.58        17.78        15.23        14.34
Standard-cell area (um2)              15,094.7     15,043.4     10,003.5     9,932.9
Cells                                 90,249       89,238       62,386       65,284
Hold buffers                          4,027        3,329        2,201        3,880
Synthesized cells                     77,759       77,891       43,914       44,360
Largest clock-tree slew, TT           43.2 ps      50.0 ps      40.3 ps      39.7 ps
====================================  ===========  ===========  ===========  ===========

The whole block takes 221.9 mW at the peak workload (225.9 mW). Flat timing
reads +9.4 ps of setup and +8.0 ps of hold in every mode (+4.2 and +3.1 ps),
and the own IR check 1.94% on VDD and 1.19% on VSS at 1.25 times peak. The
top's hold at sign-off is 1.5 ps below run 053's, and its own standard-cell
power now meets its target of 15.0 mW. The pipe's synthesis grew by 132 cells with the tighter stream
budgets. The top's seven new flops are the register file's operand flags.

5. Not met
==========

The targets below stay missed and stand in ``signoff/pending`` with their
figures.

* Standard-cell area, at least 5% below release 1.1: pipe 15,043.4 um2
  against 14,684, top 9,932.9 um2 against 9,397 (record of run 053).
* The top's routed hold margin of 8 ps by the flow's extraction: 7.96 ps by
  the routed report, 8.06 ps by the routed repair's own last extraction.

6. Not checked
==============

The release runs (``signoff run --release``) were not made, and sign-off's
drc check ran at its own seed only (design review, R4). Glitch power is left
out of every power figure.

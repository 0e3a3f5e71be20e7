==============================================================================
Run 007: pipe clock tree and repair behind it
==============================================================================

The tree is built by ``flow/common/cts_setup.tcl`` and ``flow/common/cts.tcl``
at the slow and fast corners, with clock wires estimated on M5, a slew aim of
50 ps and a skew limit of 30 ps. The constraints are read again behind the
tree, and setup and hold are repaired with a 10 ps hold margin.

Register files. With their clock pins on the tree the builder would give them
a tree of their own. They were first hung on the leaf net of their nearest
ungated register. Repair then stopped at -284 ps of setup into
``u_mbist.mismatch_q[5]`` and -288 ps of hold at ``wdata_in[48]`` of a payload
macro, because two clock pins of 25 fF each slowed that leaf by about 300 ps.
Each register file now gets its own buffer beside its clock pins, on the
input net of that leaf buffer. A copy of the leaf buffer left 64 ps of slew at
the macro pins at the typical corner, so the buffer is ``BUFx12f``. It stands
2 um from the macro's pins. The leaf buffer can be tens of microns away, and
with the new buffer beside it, or halfway, the macro pins saw 255 and 123 ps.
Beside the pins, the buffer's own input sees up to 92 ps, which is inside the
tree. In the first such tree the macros were clocked about 50 ps after their
registers.

Scan chains. Hold repair behind the first tree added 7,700 buffers, and the
trial route overflowed 1,422 tracks. Of the buffers, 4,826 drove SI pins
directly and most of the 1,802 in chains did too, because the chains were
stitched by location and passed between leaf buffers at almost every link.
``flow/common/scan_reorder.tcl`` now regroups each chain by clock leaf, which
left 1,147 links between leaves. The counts below are from the placement of
run 006 before the top row was lowered.

======================================  ==============  ==============
After the tree                          Chains by       Regrouped by
                                        location        clock leaf
======================================  ==============  ==============
Hold endpoints before repair            6,007           1,950
Hold buffers                            7,700           3,563
Utilization                             70.8%           69.5%
Setup WNS (placement wires)             +0.03 ps        -0.38 ps
Hold WNS (fast corner)                  +7.0 ps         +10.1 ps
Trial global route overflow             1,422           659
======================================  ==============  ==============

Most remaining hold buffers pad the 595 stream inputs, whose minimum input
delay is 0 from the mean clock arrival.

Setup margin. A repair behind the tree that aimed 20 ps past zero, to cover
the 33 ps that global routing cost, ended at -9.7 ps after the tree and
-49.4 ps after global routing, with 741 tracks of overflow. It was dropped.

Clock slew. At the typical corner no register or macro clock pin is above
60 ps. Before the padding of run 008, nine inputs of tree buffers were, at 61
to 75 ps, five of them behind the clock gate of ``u_readout.u_context_gate``.
In one run the 72 clock gates with over 32 registers behind them were made
``ICGx3``. Their nets then came under 60 ps, but setup behind the tree fell
from +2.1 to -16.0 ps, so the gates stay ``ICGx1``. In the last tree six
inputs of tree buffers see 61 to 79 ps, two of them the register files'
buffers, and no register or macro clock pin is over 55.1 ps.

The tree of the last run (run 008's placement) is given below, at the slow
corner unless noted.

======================================  ==============
Quantity                                Value
======================================  ==============
Clock buffers                           1,312 and 10
Insertion delay                         380 to 402 ps
Skew between registers                  22.0 ps
Largest slew at a register              50.2 ps
Largest clock pin slew, typical         55.1 ps
Links between leaves in the chains      1,459
Hold buffers                            4,229
Setup WNS behind the tree               +0.29 ps
Hold WNS (fast corner)                  +9.78 ps
Utilization                             69.8%
======================================  ==============

Not checked: the tree after detailed routing, and the clock slew at the slow
and fast corners.

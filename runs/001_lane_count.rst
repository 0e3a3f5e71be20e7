==============================================================================
Run 001: trial synthesis and the lane count
==============================================================================

The pipe was synthesized at 678 ps at the slow corner, with every unit at full
size, to set ``NUM_LANES``. The counts below are from the synthesis estimate
(cells include flip-flops and clock gates, not port buffers).

=============  ========  ==========  =============  ==========================
NUM_LANES      Cells     Registers   Area (um2)     Estimated setup
=============  ========  ==========  =============  ==========================
3              77,169    21,180      14,385         missed by 135 ps
4              88,177    23,548      16,073         missed by 69 ps
6 (plan)       112,000   --          --             not synthesized; cells
                                                    estimated from the unit
                                                    counts below
=============  ========  ==========  =============  ==========================

One lane is 10,641 cells, the strip and egress 18,234, and the other units
about 30,000. Six lanes would put the pipe above the 110,000 cells that one
sign-off level fits on this machine, and three lanes come nearest the planned
70,000, so ``NUM_LANES`` is 3. The partition is 10% above the plan at that
setting, which is recorded as an estimate that did not hold. Because a lane is
released after ceil(min(length, 128) / 16) cycles, three lanes parse 0.6
headers a cycle from 70-byte frames against the 0.377 that line rate needs.

The top's own logic came to 36,351 cells against the planned 35,000, and met
678 ps by the estimate.

The missed clock at three lanes lies inside the lane, from a stage-valid flag
with a high fan-out through the prefix-sum adders into the result record. The
RTL is changed before the floorplan is frozen (run 002).

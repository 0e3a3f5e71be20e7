==============================================================================
Run 006: pipe congestion over the lanes and the top macro row
==============================================================================

With the macro area clear (run 005), the placed pipe still overflowed 1,884
tracks, now all horizontal, over x = 40 to 100 um and y = 90 to 200 um. The
nets there were the dispatch's 1,024 header bits and the three lanes' header
registers and parse logic, which the placer had interleaved bit by bit in
the middle of the die.

::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
   M2      512008     206829   40.40%      2 / 0 / 559
   M4      646095     385611   59.68%      2 / 0 / 1312
   M5      675776     307912   45.56%      0 / 1 / 3

Three changes followed, each judged by the trial route of the placed design.
M4 and M5 hold no cell pins, so their routing reserve was cut from 25% to 15%
in ``flow/tte_pipe/route_layers.tcl``, which the global route step and the
trial route both read. Global placement then swelled cells until the routes
were to fill 90% of the tracks (``-routability_target_rc_metric 0.9``), since
the crowded edges were about one track short each. A target of 80% swelled
the lanes further but packed the rest of the die to 99% and was worse.

The clock tree and hold repair (run 007) added about 4,700 cells, most of
them in the same area, and the overflow came back. Every square micron taken
from the logic there showed, so the 4.32 um lane below the bottom payload row
was removed and the row channel narrowed from 16.08 to 13.92 um. The top row
then ended 6.48 um lower, and that strip across the macro columns went to the
cells above them. A channel of 11.76 um placed with less crowding but
overflowed 527 tracks after repair at global route. With the density cap and
padding of run 008 it routed best of all, and the row channel is now
11.76 um.

===============================================  =========  =========  ==========
Placement (trial route, before the tree)         Overflow   Die >100%  Setup WNS
===============================================  =========  =========  ==========
Empty 16.08 um channel, 4.32 um lane (run 005)   1,884      8.5%       +19.9 ps
M4 and M5 reserve 15%                            412        10.4%      +19.9 ps
Swelling to 90% of the tracks                    230        6.5%       +19.6 ps
Same, netlist with the scan_out change           178        6.0%       +30.1 ps
Swelling to 80%                                  407        7.9%       +12.5 ps
No lane, 13.92 um channel                        6          5.1%       +20.3 ps
No lane, 11.76 um channel                        77         2.8%       +21.1 ps
===============================================  =========  =========  ==========

The global route step of the flow, behind the tree and with its own repair,
gave the figures below. Runs of the same settings differ by a few hundred
tracks, because the tree and the repairs are not repeated exactly.

===============================================  =========  ==========  ========
Global route, after its repair                   Overflow   Setup WNS   Hold WNS
===============================================  =========  ==========  ========
16.08 um channel and lane                        807        -32.6 ps    +10.1 ps
16.08 um channel and lane, setup margin 20 ps    741        -49.4 ps    +9.1 ps
No lane, 13.92 um channel, first run             110        +2.2 ps     +10.1 ps
No lane, 13.92 um channel, second run            324        +2.2 ps     +10.3 ps
No lane, 11.76 um channel                        527        +9.6 ps     +10.0 ps
===============================================  =========  ==========  ========

The last overflow is one track on each of 100 to 500 edges, all inside the
reserve, and the router's routability check of the second run found that
the design would route, with about 10,000 violations expected from a first
detailed pass. Zero overflow at global route was not reached. The
flow now lets global routing end with overflow (``-allow_congestion``) and
prints what is left in ``build/tte_pipe/global_route.txt``, and detailed
routing judges the rest (run 008).

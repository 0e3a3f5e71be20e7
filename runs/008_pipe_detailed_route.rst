==============================================================================
Run 008: first detailed routes of the pipe
==============================================================================

Detailed routing was started from the global route of run 006 (320 tracks of
overflow, setup +0.2 ps, hold +10.0 ps). The router stopped after three rounds
with 1,180 violations and 47 open nets, and the flow stopped on the open nets.
The violations of the last round are counted below by layer.

::

   Viol/Layer        M1     M2     V2     M3     V3     M4     V4     M5
   eolKeepOut        0      384    0      42     0      163    0      2
   EOL               0      191    0      17     0      69     0      1
   Short             0      60     0      18     0      33     0      0
   Cut Spacing       0      0      0      0      55     0      28     0
   Open              3      16     0      11     0      13     0      4

A second call with a time limit of 30 minutes ended the same way. Nearly all
violations lay between x = 20 and 50 um and y = 120 and 180 um, where the
cells filled 99% to 102% of every 10 um square. Swelling the lanes' cells in
global placement (run 006) had packed the rest of the die's north-west to that
density. Global placement now fills no area beyond 90%. The router's worst
places then moved to a few squares round (35, 150) um, in the lanes' block
multiplexers, under ``OA332x1``, ``AND5x1`` and flops. The seven- and
eight-input cells now keep one free site on each side in every placement
step (``flow/tte_pipe/padding.tcl``).

==========================================  =========  ==========  ==========  ========
Settings                                    GR         Setup at    DRC after   Open
                                            overflow   GR          the route   nets
==========================================  =========  ==========  ==========  ========
Run 006                                     320        +0.2 ps     1,180       47
Density capped at 90%                       205        -8.5 ps     1,308       64
Density capped at 90%, padding              483        -6.6 ps     338         66
Same, row channel 16.08 um                  1,290      -38.3 ps    824         60
Same, 2.16 um lane below the bottom row     1,106      -12.6 ps    802         44
Same, row channel 11.76 um                  333        -9.7 ps     301         2
==========================================  =========  ==========  ==========  ========

The rows with the 16.08 um channel and the lane raise the top payload row by
2.16 um, to relieve the die margin under the bottom row, where the trial route
of the padded placement put its worst gcell (135% at (59.3, 1.1) um). Both cost the logic above the
macros more than they gave. Lowering the top row by 2.16 um instead (row
channel 11.76 um) gave the best route so far, and the flow now keeps it.

The last row is the flow's present state. Its route ended after five rounds
with 301 violations, 196 of them end-of-line rules on M2 and M4, nearly all
between x = 20 and 50 um and y = 140 and 180 um under the lanes' multiplexer
cells, and two open nets on M1, so ``make route`` stops with
"Design has unrouted nets". Setup at global route is -9.7 ps (TNS -127 ps),
against +0.3 ps behind the tree, and hold is +9.8 ps.

The routes took 45 to 60 seconds at four threads, each ending after three to
five rounds, because the router judged further rounds unable to gain. None
reached zero violations, and the routed layout has not been timed,
extracted or checked by sign-off.

==============================================================================
Runs
==============================================================================

Each row is one run of the flow or of synthesis. Setup figures are at the slow
corner and hold at the fast corner, with ideal clocks before the clock tree.
A record of each run that decided something is in the file of its number.

=====  ========  ==========  =========  ==========  ========  ===========  ====  ==========  ========
Run    Level     Stage       WNS (ps)   TNS (ps)    Hold      GR overflow  DRC   Area (um2)  Cells
=====  ========  ==========  =========  ==========  ========  ===========  ====  ==========  ========
001    tte_pipe  synthesis   -135       --          --        --           --    14,385      77,169
002    tte_pipe  synthesis   met        --          --        --           --    14,094      71,506
003    tte_pipe  placement   +22.1      0           +9.8      2,666        --    14,791      87,429
003    tte_top   placement   -193.3     -25,274     -9.4      not run      --    9,158       60,533
004a   tte_top   placement   -268.1     -65,546     -3.4      --           --    --          62,828
004c   tte_top   placement   -460.4     -203,087    -7.7      --           --    --          62,235
004d   tte_top   placement   +39.1      0           -7.0      --           --    --          55,782
004e   tte_top   placement   -73.9      --          --        --           --    --          --
004f   tte_top   placement   +29.8      0           -7.7      94           --    --          55,529
005    tte_pipe  placement   +19.9      0           +18.7     1,884        --    14,783      87,604
006a   tte_pipe  placement   +20.3      0           +22.3     6            --    14,804      87,944
006b   tte_pipe  global rt.  +0.2       0           +10.0     320          --    --          --
007    tte_pipe  clock tree  +1.4       0           +9.9      --           --    --          --
008    tte_pipe  detail rt.  -9.7       -127        +9.8      333          301   15,566      94,547
009    tte_pipe  detail rt.  +1.7       0           +10.0     491          726   --          --
010    tte_pipe  detail rt.  +6.3       0           +10.0     236          82    --          --
011    tte_pipe  final       -5.6       -25.2       --        1,473        0     18,339      --
016    tte_pipe  final       +10.3      0           +10.0     --           0     18,157      94,796
018    tte_top   clock tree  -128.7     --          +7.2      --           --    --          --
019    tte_top   clock tree  -50.0      -386        +7.6      --           --    --          --
020    tte_top   clock tree  -19.0      -8,426      -27.5     --           --    --          --
022    tte_top   global rt.  -167.6     -368,874    --        71           4     --          --
023    tte_pipe  final       --         --          --        --           0     --          --
025    tte_top   global rt.  -66.9      -1,324      +7.2      935          8     --          --
026    tte_pipe  final       +2.6 SO    0           -4.5 SO   --           0     18,358      97,368
028    tte_top   global rt.  -139.0     -161,037    +6.8      2,890        0     144,258     83,278
029    tte_top   final       +0.3 SO    0           -11.5 SO  599          0     168,622     --
030    tte_pipe  final       +16.0 SO   0           +2.2 SO   572          --    --          --
031    tte_top   final       -69.4      -8,996      -28.9     --           --    --          --
032    tte_pipe  final       +11.0 SO   0           +9.7 SO   1,800        0     27,419      --
033    tte_top   final       -3.2 SO    -51.7 SO    -4.6 SO   85           --    --          --
034    tte_top   final       -4.0 SO    -210.3 SO   -4.6 SO   85           --    --          --
035    tte_pipe  final       +12.4 SO   0           +9.2 SO   2,163        0     --          --
035    tte_top   final       -68.6      -85,425     +5.1      39           --    --          --
036    tte_top   detail rt.  -44.9      -39,251     +5.8      --           --    --          --
037    tte_top   final       -0.1       -0.1        -7.1      --           --    --          --
038    tte_top   final       -7.1 SO    --          +6.1 SO   --           --    --          --
039    tte_pipe  final       +12.4 SO   0           +9.2 SO   2,163        0     27,419      --
039    tte_top   final       +17.3 SO   0           +5.3 SO   76           --    168,622     --
040    tte_top   final       +4.5 SO    0           +4.8 SO   --           --    168,622     --
041    tte_top   final       +4.5 SO    --          +4.7 SO   --           0     --          72,538
042a   tte_pipe  clock tree  --         --          --        --           --    --          --
042b   tte_pipe  final       +13.5 SO   --          +9.6 SO   --           0     --          94,426
042b   tte_top   final       +17.8 SO   --          +6.8 SO   --           0     --          66,039
042    tte_pipe  final       +5.4       0           +10.2     --           0     --          94,118
042    tte_top   final       -1.8       -3.3        +5.4      --           0     --          65,948
043    tte_pipe  final       +18.6 SO   0           +9.0 SO   299          0     27,419      93,959
043    tte_top   final       +11.7 SO   0           +3.0 SO   88           0     168,622     69,747
044    tte_pipe  final       +18.6 SO   0           +9.0 SO   299          0     27,419      93,959
044    tte_top   final       +10.0 SO   0           +4.2 SO   91           0     168,622     69,722
045a   tte_pipe  detail rt.  +5.8       0           +9.5      --           83    --          92,786
045b   tte_pipe  detail rt.  +5.8       0           +9.5      --           3     --          93,122
045c   tte_pipe  detail rt.  +12.2      0           +10.4     534          0     --          92,619
046a   tte_top   detail rt.  -75.1      -1,936      +4.9      --           0     --          74,581
046b   tte_top   detail rt.  -3.4       -10.1       +6.8      83           0     --          76,986
046c   tte_top   detail rt.  -9.8       -54.7       +4.6      --           0     --          75,316
047    tte_pipe  final       +20.5 SO   0           +10.0 SO  534          0     27,419      92,619
047    tte_top   final       +9.0 SO    0           +4.3 SO   83           0     168,622     77,054
048    tte_pipe  final       +20.5 SO   0           +10.0 SO  534          0     27,419      92,619
049    tte_pipe  final       +13.8 SO   0           +8.1 SO   1,869        0     27,419      92,758
049    tte_top   final       +10.2 SO   0           +3.1 SO   54           0     168,622     72,430
050    tte_pipe  final       +13.8 SO   0           +8.1 SO   1,869        0     27,419      92,758
050    tte_top   final       +7.4 SO    0           +3.6 SO   54           0     168,622     64,636
052a   tte_pipe  detail rt.  +6.9       0           +8.1      --           0     --          91,579
052b   tte_top   detail rt.  +1.9       0           +7.9      --           0     --          65,888
052c   tte_top   detail rt.  +10.2      0           +7.2      --           0     --          65,038
052d   tte_top   detail rt.  -0.5       -0.5        +8.0      --           0     --          66,506
053    tte_pipe  final       +10.8 SO   0           +5.8 SO   --           0     26,712      90,249
053    tte_top   final       +4.9 SO    0           +4.8 SO   --           0     165,180     62,386
054a   tte_top   detail rt.  -14.7      -25.5       -22.4     --           0     --          64,491
054b   tte_top   detail rt.  +21.5      0           +7.7      --           0     --          67,285
054    tte_pipe  final       +18.6 SO   0           +7.5 SO   --           0     26,712      89,238
054    tte_top   final       +11.2 SO   0           +3.3 SO   --           0     165,179     65,284
055a   tte_pipe  detail rt.  +7.3       0           +8.5      --           0     --          88,625
055a   tte_top   detail rt.  -0.2       -0.2        +8.0      --           0     --          71,805
055b   tte_top   detail rt.  +9.4       0           +8.2      --           0     --          65,385
055    tte_pipe  final       +18.6 SO   0           +7.5 SO   --           0     26,712      89,238
055    tte_top   final       +11.2 SO   0           +3.6 SO   --           0     165,179     65,374
=====  ========  ==========  =========  ==========  ========  ===========  ====  ==========  ========

"SO" marks the figures of a whole sign-off run, at the slow corner for
setup and the fast one for hold; the others are the flow's own. The areas of
the final rows include the macros, and their cell counts include taps and
fillers; the top's area in run 029 is its die area from sign-off. The
records of runs 009, 011, 018, 026 and 030 cover runs 009 to 033. The rows
of runs 030 to 033 give the flow's figures after its repair on extracted
routes, or sign-off's ("SO"): run 032's from a whole run, runs 030, 033 and 034's
from its slack check alone. Their GR overflow is the tracks over the
reserve, and run 032's area is its die area. The record of run 035 covers
runs 035 to 040; rows 035 and 038 give sign-off's slack check alone, rows
039 and 040 whole sign-off runs, row 036 the routed repair's last round, and
row 038 the first of its three tries. Run 039's pipe is that of run 035, and
the areas of runs 039, 040, 043 and 044 are die areas. The record of run 041 covers
runs 041 to 044. Their cell counts leave out fill, decap and taps; rows
041, 042b and 043 (top) give sign-off's slack check alone and the other
rows 043 and 044 whole sign-off runs, the rest the flow's figures on
extracted routes, and their DRC column is the router's violation count.
Run 042a tried tree settings at the pipe's tree stage only, and row 044 of
the pipe is the pipe of run 043 in a second whole run. The record of run 045 covers runs 045 to 047,
on the kit's memory views: rows 045 and 046 give the flow's figures from its
routed report before that report read the level's constraints again, and
rows 047 sign-off's slack check alone. The record of run 048 covers runs
048 and 049, both from a clean checkout and whole sign-off runs: run 048's
pipe is that of run 047, and failed sign-off's port skew check. Rows 050
are the whole sign-off runs of a clean checkout with the routed repair
mending hold only under its margin (record of run 050); the pipe's layout
is that of run 049.

Run 051 made no layout: its record splits the power, area and cells of run
050 by class, unit and placing step, from sign-off's power check.

Rows 052 give the flow's figures on extracted routes of the RTL of release
1.1 with hold repaired before routing only under derived margins, two Vt
steps, and (052b) no top buffer on the stream ports (record of run 052).

Rows 053 are release 1.2's candidate, with clock gates on the registers
that release 1.1 held by enables: a whole sign-off run of each level on one
clean-checkout build, the top's after its bump feed points were written
again (record of run 053). Their areas are die areas, and their cell counts
leave out fill, decap and taps.

Rows 054 carry the top's reset fixes and the pipe's restored stream budgets:
a whole sign-off run of each level on one build (record of run 054). Rows
054a and 054b give the flow's figures on extracted routes of two trial tops,
before and after the mending of a detoured clock net. Areas and cell counts
of rows 054 are as for rows 053.

Rows 055 end the top's routed stage with a hold ECO on the full extraction:
a whole sign-off run of each level on one build, whose pipe is that of run
054 (record of run 055). Rows 055a give the flow's figures on extracted
routes with the ECO at both levels, and row 055b the top's with 30 ps of
setup asked of a buffered end. Areas and cell counts of rows 055 are as for
rows 053.

==============================================================================
Run 005: pipe congestion beside the payload macros
==============================================================================

The placed pipe of run 003 overflowed 2,666 tracks at global route, with the
worst gcells below and between the payload rows at the west column, the
tightest at (59.3, 1.1) um and 136% full. The congestion report of that run
gave the following.

::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
   M2      510471     206441   40.44%      4 / 0 / 1275
   M4      647078     392232   60.62%      3 / 0 / 1295

Every overflowing edge was horizontal, and all of them lay between x = 50 and
70 um, in the die margin under the bottom row, in the 9.6 um row channel and
above the top row. The nets on those edges were the read data of the payload
macros in columns 1 to 3. Their registers and compare cells stand west of the
macros, so each of the 384 wires crosses the west column. A macro blocks M1 to
M4 and M6 carries no signal, so no horizontal track passes over it, and the
crossing had only the 2.16 um die margin and the row channel. Cells
legalized into the row channel took its M2 tracks as well.

The rows were moved apart and the gaps kept free of cells. A hard blockage now
covers the row channel from the west pin channel to the east core edge, and
the rows stand 16.08 um apart with a 4.32 um lane below the bottom row. After
the routing reserve these give about 790 horizontal tracks past the west
column. The macro area then routed without overflow, and the overflow moved
to the lanes' logic north of the macros (run 006).

===========================  ==========  ===========  =========  ==========
Placement                    Overflow    Die >100%    Peak       Setup WNS
===========================  ==========  ===========  =========  ==========
Run 003 (9.6 um channel)     2,666       10.3%        136%       +22.1 ps
Empty 16.08 um channel and   1,884       8.5%         113%       +19.9 ps
4.32 um lane
===========================  ==========  ===========  =========  ==========

The 4.32 um lane and part of the channel width were later given back to the
logic (run 006), and the bottom row stands on the core edge again. Narrowing
the pin channels' blockages from 9 to 6 um was tried twice, for all columns
and for all but the west column. Both placements gave less crowding in the
lanes (3.9% and 4.9% of the die above 100%) but more overflow (344 and 312
tracks), and the second overflowed 2,166 tracks after the clock tree, beside
the west column. The blockages keep 9 um.

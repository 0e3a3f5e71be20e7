==============================================================================
Run 003: first placement of both levels
==============================================================================

Both levels were synthesized at 678 ps with the scan flop's area and timing,
swapped to scan flops after the floorplan, stitched after global placement,
and placed with the slow and fast corners loaded. Figures are at the slow
corner with ideal clocks, 5% derates and the specification's uncertainty.

=========  ======  ========  =========  =========  ========  =============
Level      Cells   Util.     WNS        TNS        Hold WNS  GR overflow
=========  ======  ========  =========  =========  ========  =============
tte_pipe   87,429  66.7%     +22.1 ps   0          +9.8 ps   2,666 edges
tte_top    60,533  84.6%     -193.3 ps  -25.3 ns   -9.4 ps   not run
=========  ======  ========  =========  =========  ========  =============

Pipe. With the macros' pin channels open to placement at 40% density, global
routing overflowed 33,755 edges and 29% of the die lay above 100%. The channels
were made soft blockages, which left 2,666 edges, the worst at 136% beside
the payload macros. The checksum flops had been left out of the scan swap by
too broad a synchronizer pattern, which cost 367 ps until the pattern was
narrowed. SLVT cells were allowed for repair in layout only, which took the
pipe from -142 ps to +14 ps with 5.4% SLVT cells.

Top. Placement scattered the stream port buffers across the die, which cost
1.3 ns until they were placed beside their pins. The remaining misses lie in
the spine: the arbiter's key register into the 166-bit stash compare, and the
insert engine's read data from the far banks, both single cycles across up to
175 um. A single region for all centre units made it worse (-382 ps) and was
dropped. The fix belongs in the RTL, with the two spare stages of the lookup
budget (run 004).

Not run: clock tree, routing, and hold repair.

==============================================================================
Zakynthos-TTE implementation
==============================================================================

1. Floorplan
============

The design is laid out in two levels. The receive pipe (``tte_pipe``) is
hardened once and placed four times in the top (``tte_top``), two on each
side of a central spine that holds the table banks and the table logic. Every
size below follows from the synthesized netlist and the macro views, so the
outlines are recomputed by the flow at each synthesis until the RTL is frozen.
The figures quoted are those of the netlist at ``NUM_LANES = 3``.

1.1 Pipe outline
----------------

The pipe is sized for 66% starting utilization of its core, counting cells,
tap cells and macros. Synthesis maps every flop to ``DFFHQN``, and the flops
become ``SDFH`` scan flops only after the floorplan, so each ``DFFHQNxN`` is
counted at the area of ``SDFHxN`` (0.3645 um2 against 0.2916 um2 for drive 1).
The core has an aspect ratio of 1:1.6 and a margin of 2.16 um on every side.
The core width is rounded up to the 0.108 um grid of sites and M1 tracks. The
die height is a whole number of 0.27 um rows, rounded up to 8k + 4 rows, so
that the pins of a copy flipped about x land on the same M4 tracks (0.048 um
pitch, 0.012 um offset) as those of an upright copy.

The derivation for the present netlist (floorplan of run 054) is given
below.

===================================  ==================
Quantity                             Value
===================================  ==================
Cell area with scan flops            13,940 um2
Macro area (8 + 2 register files)    2,452 um2
Tap cells (every 25 um in each row)  151 um2
Core area (65.4% after rounding)     25,280 um2
Die                                  129.492 x 206.280 um
Core                                 125.172 x 201.960 um
===================================  ==================

1.2 Pipe macros
---------------

The eight payload register files (``fakeregfile_128x64``, 8.36 x 33.6 um) are
placed in two rows of four in the south of the core, flush with its east
edge, all in R0. Their pins are all on the west edge in M4, so each macro has
a 12 um pin channel on its west side. The two metadata register files
(``fakeregfile_32x46``) are stacked in R0 in the north of the core, 14 um in
from the east edge, beside the lookup pins. Macros are found by their master
name and placed with their corners on the 0.108 um grid in x and the 2.16 um
grid in y, where rows and M4 tracks meet.

A macro blocks M1 to M4, and with M6 kept for the grid only M5 crosses it, so
no horizontal wire passes over a payload macro. The read data of the six
eastern macros (384 wires) must therefore pass the west column either below
the bottom row, in the 2.16 um die margin, or between the rows, on M2 and
M4. After the routing reserve (section 7) these two layers carry about 35
wires for each micron of height, so the 384 wires need 11 um. The row channel
is 11.76 um, which with the die margin gives about 490 tracks, a quarter over
the read data, for the address and enable nets that cross there too. Every
micron more went to the logic above the macros, which is where the pipe is
shortest of tracks. The rows are placed as given below.

=====================================  ==============
Item                                   Height (um)
=====================================  ==============
Die margin below the core              2.16
Bottom row, on the core edge           33.6
Row channel                            11.76
Top row (top edge at y = 81.12 um)     33.6
=====================================  ==============

The keep-outs are listed below.

=====================================  =========================================
Region                                 Rule
=====================================  =========================================
1.08 um round every macro              No rows, no cells
Payload pin channels (12 um wide)      Soft blockage 9 um wide, cut round the
                                       tap cells: empty in global placement,
                                       open to buffers and legalization
Row channel, from the west pin         Hard blockage, cut round the tap cells
channel to the east edge
=====================================  =========================================

A payload macro has about 210 signal pins, which leave on M4 and turn onto
M3 and M5 in the channel. The global route of the placed pipe decided these
rules (runs 005 and 006). With the pin channels at 40% density, 33,755 gcell
edges overflowed. With them kept free of cells in global placement and the
rows 9.6 um apart, 2,666 tracks overflowed on M2 and M4 at the west column,
where cells stood in the row channel. An empty row channel cleared that area,
and the overflow moved north, where the dispatch and the three lanes share
the header buses. Every square micron taken from the logic there showed in
its overflow and its detailed route. Blockages of 6 um in the pin channels,
or a lane under the bottom row, cost more than they gave, so the pin channels
keep 9 um, the bottom row stands on the core edge and the row channel is
11.76 um, which lowers the top row by 8.64 um (runs 006 and 008).

1.3 Top outline
---------------

The top outline is derived from the pipe and bank sizes. The spine holds two
columns of ``fakeram7_256x256`` banks (33.25 x 84 um), the west one flipped
about y, so that both face a centre channel of 25.056 um. Each column holds
two banks above and two below a gap on the horizontal centre line. The
channels, all within the specification's 8 um, are given below.

====================================  ==========
Channel                               Width (um)
====================================  ==========
Die edge to pipe                      7.968
Pipe to bank column                   6.48
Between the two pipes of a side       6.48
====================================  ==========

The strips at the die edge hold one port buffer for each of the 1,222 stream
pins of a pipe, which repair sizes up, so they are made nearly as wide as the
limit allows. The die is therefore 2 x (7.968 + pipe width + 6.48) + 91.556 um
wide, and 15.936 um plus the taller of the pipe stack (two pipe heights and
6.48 um) and the bank stack (4 x 84 um and a gap of at least 8.64 um) high.
With the present pipe (run 054) this gives 379.512 x 435.24 um, against
about 320 x 350 um in the plan, which assumed a pipe of 102 x 162 um.

The pipe stack is 419.0 um tall and the bank stack without its gap 336 um, so
the banks stand flush with the north and south core edges, on the 2.16 um
grid, and the gap between the two pairs is 91.44 um (run 054). The gap costs
no die area. It is the centre area of section 1.4, where the four lookup
buses meet and the table logic stands, because the 8.64 um gap of the plan
leaves that logic no room near the centre line.

The pipes are placed as follows, so that every stream edge faces the die edge
and every lookup pin lies near the horizontal centre line.

==========  =============  ===========
Instance    Position       Orientation
==========  =============  ===========
u_pipe0     north-west     MX
u_pipe1     south-west     R0
u_pipe2     north-east     R180
u_pipe3     south-east     MY
==========  =============  ===========

Bank ``2w + h`` holds half ``h`` of way ``w``. Half 0 fills the west column and
half 1 the east column, with ways 0 to 3 from north to south, so the four
banks read by one lookup share a column and its key.

1.4 Table logic
---------------

The top's own logic is placed in fences (exclusive regions), one for each
unit or group of units, laid out along the data flow. The netlist is flat,
so the floorplan script takes each flop's unit from its name and gives every
gate to the unit whose flops or bank inputs it alone feeds. Gates that feed
several units (about 1,300, mostly buffers of the buses to the banks) stay
outside the fences, so that they can stand between them. A fence keeps out
every cell that is not its own, so a gate outside its unit's fence would be
placed away from its flops, and a shared gate held in one unit's fence would
draw the wires of the other units through it.

The centre area between the bank pairs is 102.4 x 97.9 um. The ports stand
in its four corners, each beside its pipe's lookup pins. Arbiter, stash and
merge take the middle of the column between them, on the centre line, where
the ports' heads and the banks' results meet. The insert engine lies north of
them and the register file with the BIST south, towards the register port
pins. The register file stays in the centre area rather than at the south
end of the spine, because its configuration outputs reach the pipes' pins
at the centre line, and its command key the insert engine, within one cycle.
In the centre channel, each bank's registers and compare stand at the
bank's pins, and each way's insert read register stands between the two
banks of the way. The fences of the present netlist are given below.

==============  ===============================  ======================  =========  =========
Fence           Units                            Place                   Cells      Fill after
                                                                         (um2)      placement
==============  ===============================  ======================  =========  =========
``port_N``      ``g_port[N]``                    Corner of the centre    378 each   56%
                                                 area, beside pipe N
``table``       ``u_arbiter``, ``u_stash``,      Middle of the centre    1,602      58%
                ``u_merge`` lanes, ``u_init``    area
``insert``      ``u_insert``                     North of ``table``      891        58%
``registers``   ``u_regs``, ``u_mbist``, reset   South of ``table``      972        59%
                synchronizers
``bank_N``      ``g_bank[N]``                    Centre channel, at      312 each   52 to 54%
                                                 the bank's pins
``way_W``       ``u_merge.g_way[W]``             Centre channel,         131 each   55 to 58%
                                                 between the banks
==============  ===============================  ======================  =========  =========

Each fence is sized by its cells' area, so that all fill alike. Lanes of
3.24 um in the centre area and 2.7 um in the centre channel are left free
between the fences for the buffers of the long wires, the clock tree and
repair, so that legalization need not move them far. Soft blockages keep
global placement out of the die-edge strips, except beside the stream pins
where the port buffers stand, and out of the channels round the pipes away
from the centre area.

2. Pins
=======

2.1 Pipe
--------

The pipe's pins are on M4, on every second track (0.096 um pitch). The plan
of the R0 master is given below.

==============  ========================================================
Edge            Pins, north to south
==============  ========================================================
West (outer)    ``rx_*`` centred on the north half, ``tx_*`` centred on the
                south half
East (inner)    From 4 um below the north edge: ``lk_rsp_*``,
                ``lk_req_credit``, ``lk_req_valid``, ``lk_req_hash``,
                ``lk_req_key``, ``core_clk``, ``core_rst_n``, ``cfg_*``,
                ``ev_*``, test and BIST pins
==============  ========================================================

2.2 Top
-------

Each stream pin of the top is placed on the die edge at the height of the pipe
pin that it feeds, on the same M4 track, so the connection is a straight
wire through its port buffer. Ports 0 and 1 are on the west edge and ports 2
and 3 on the east edge. The other pins are on the south edge on M5:
``core_clk`` at the middle, the test, BIST and core reset pins to its west,
and the register port, ``reg_clk`` and ``reg_rst_n`` to its east.

The strips between the die edge and the pipes are too narrow for global
placement, which spreads the stream port buffers over the die. They are moved
back beside their pins before repair, and detailed placement legalizes them.

3. Port budgets
===============

The top's budgets are the specification's. A stream budget of the pipe is the
top's budget plus what lies between the die pin and the pipe's pin
(specification, section 4.1). The top's port buffer is ``BUFx4_ASAP7_75t_R``
at the slow corner driving 2.5 fF, 42 ps by its Liberty table and taken as
45 ps. The channel wire is at most 16 um of M4 (2 ps). The clock allowance of
10 ps covers the difference between the clock arrival at the pipe's port
registers and the top's mean arrival, which the top holds by setting the
pipes' clock pins back behind its tree (section 5.2). The sum, 57 ps, is
rounded up to 5 ps with the top's budget. The lookup, configuration, event
and BIST ports are registered on both sides, and each side gets half the
period. Port delays count from the mean clock arrival at the registers. The
budgets of the pipe are given below.

==============================  ========  ========  ===================
Ports                           Input     Output    Source
==============================  ========  ========  ===================
``rx_*``                        365 ps    365 ps    305 ps + 57 ps
``tx_*``                        330 ps    330 ps    270 ps + 57 ps
Lookup, configuration, events,  339 ps    339 ps    half of 678 ps
BIST, ``core_rst_n``
``scan_in``, ``scan_out``       half      half      half the period of
                                period    period    the mode, in every
                                                    mode
==============================  ========  ========  ===================

The minimum delay is 0 on every port. Every input is driven by ``BUFx4`` and
every output loaded with 5 fF at both levels.

4. Power grid
=============

4.1 Pipe
--------

The pipe's grid uses M1 to M6, and its M6 straps are its supply pins. The
straps are given below.

=====  ==========  =========  ==========  ==================================
Layer  Direction   Width      Pitch       Purpose
=====  ==========  =========  ==========  ==================================
M1     horizontal  0.018 um   0.54 um     Cell rails
M2     horizontal  0.018 um   0.54 um     Rails, doubled
M5     vertical    0.12 um    5.4 um      Across the rails
M5     vertical    0.12 um    one pair    At the rows' ends beside each
                                          column of register files
M5     vertical    0.12 um    2.16 um     Over the 128x64 register files
M5     vertical    0.12 um    1.08 um     Over the 32x46 register files
M6     horizontal  0.576 um   2.88 um     Block pins for the top's M7
=====  ==========  =========  ==========  ==================================

M6 carries no signal in the pipe, so it is dense, with straps at the 0.64 um
width limit of rule M6.W.2 or under. The register files' M4 supply bars are
reached from M5 straps of their own every 2.16 um. With the core's straps
alone, 5.4 um apart, the record register files dropped 20.7 mV in the first
whole sign-off run. Rows that stop at a register file's halo ran up to 3.7 um
past the last core strap, where the payload files' large clock buffers drew
their current through 18 nm rails (8.1 mV in run 026), so a strap pair stands
0.1 um inside those row ends (record of run 030).

The router and sign-off read the kit's register file views unchanged. The
128x64 view starts its M4 supply bars 24 nm east of the ends of its signal
pins on the west edge, so a via dropped onto a pin that lies within 24 nm of
a bar in y breaks the spacing to it, with its enclosure and the patch that
the router adds for the minimum area. Each such pin (78 of 210 in each
register file) gets a blockage on V4 and M5 over its shape before global
routing (``flow/common/macro_pin_access.tcl``), so that it is reached along
M4 from the west and the wire ends where the pin ends (record of run 045).
The bank view at the top blocks M4 over the whole macro and needs no such
blockage.

4.2 Top
-------

The top's grid adds M7 straps, denser over the pipes, where they cross the
pipes' M6 pins, and an M8/M9 mesh fed by the bumps. The straps are given
below.

=====  ==========  =========  ==========  ==================================
Layer  Direction   Width      Pitch       Purpose
=====  ==========  =========  ==========  ==================================
M5     vertical    0.12 um    5.4 um      Across the rails
M5     vertical    0.12 um    one pair    At the rows' ends on both sides
                                          of every bank
M6     horizontal  0.288 um   10.8 um     To the M7 straps
M7     vertical    0.544 um   10.8 um     Outside the pipes
M7     vertical    0.544 um   2.16 um     Over the pipes, which take no
                                          top signals on M7
M8     horizontal  1.776 um   5.556 um    Mesh
M9     vertical    1.776 um   5.556 um    Mesh, three straps of each net
                                          under every bump
=====  ==========  =========  ==========  ==================================

M8 and M9 straps keep the 1 um spacing of long wires and stay under the 2 um
width limit. With 1.6 um straps 12.5 um apart, the current of each bump ran
along one strap from a single point, and the drop was 52.7 mV (run 029); the
mesh above reads 7.3 mV (run 034), against the top's 12.6 mV. Rows that
stop at a bank's halo ended up to 4.7 um from the next M5 strap, and a clock
leaf buffer at such a row end drew 15.5 mV (run 039), so a strap pair stands
0.1 um inside the row ends at both sides of every bank; the drop is then
6.2 mV on VDD and 6.5 mV on VSS (run 040).

The vias between M6 and M7 and between M7 and M8 are placed at a cut pitch of
0.078 um, and those between M8 and M9 at 0.114 um, because the arrays that the
grid generator draws by default break the V6 spacing rule and the wire
checks. VDD and VSS bumps alternate on a 50 um grid over the whole outline,
starting 25 um from the lower left corner, and are the grid's only sources.
Sign-off takes them as rows of 1.6 um points along each strap of the bump's
net under its 16 um pad (``flow/tte_top/bump_sources.py``).

5. Clocks and modes
===================

``core_clk`` enters at the middle of the south edge and runs up the centre
channel, from which the tree reaches the four pipes' clock pins near the
horizontal centre line, the banks and the top's registers. ``reg_clk`` stays
in the register port at the south end. The two clocks are asynchronous. Every
path between them, and from the two reset ports, is bounded by a
``set_max_delay`` of one core period with ``-ignore_clock_latency``, and its
hold check is removed, as the handshake and the synchronizers make the timing
safe.

The three sign-off modes fix ``test_mode``, ``scan_en`` and ``mbist_en`` by
case analysis. Synthesis and layout read the same constraints without a mode.
They then time the functional clocks with the three test inputs free and
untimed, so that both arms of every scan and BIST multiplexer are built and
repaired, and the shift paths are repaired for hold as well. The pipe's chain
ends are timed in every reading and mode at half the period, because outside
shift mode the last flop of each chain still drives ``scan_out``. The top's
constraints still keep only the hold checks of its chain ends in that reading.

Uncertainty is 20 ps for setup and 8 ps for hold, and derates are 5% early and
late on cells and nets, with 10% on the macros, whose Liberty has a typical
view only.

5.1 Pipe clock tree
-------------------

The pipe's tree is built at the slow corner from the clock pin to every flop
and clock gate, with its wires estimated on M5, where it is routed. The tree
aims at 50 ps of slew at the registers, under the sign-off limit of 60 ps at
the typical corner, and its skew is held within the 30 ps that a port
register may lie from the mean arrival. The port budgets of section 3 count
from that mean, so the constraints are read again once the tree stands, and
setup and hold are repaired behind it at the slow and fast corners. Hold is
mended there only at ends that the estimate puts under the routed repair's
margin of 8 ps, without padding ends that meet it. The placement estimate
read the pipe's hold within 2.2 ps of sign-off's extraction at 90% of the
ends under 30 ps (record of run 052). At 6 ps the routed repair of the
clock-gated pipe fell short of its margin and left router violations at a
register file pin (record of run 053). The repair on global routes mends
slew and setup only. At its former
margin of 10 ps it put 840 hold buffers on 66 ends, which the routed repair
reaches as well.

The register files are taken off the clock net before the tree is built,
because the tree builder would give them a tree of their own, clocked well
ahead of the registers. Each is then clocked by a ``BUFx12f`` 2 um from its
clock pins, on the input net of a leaf buffer of ungated registers, so that
it is clocked with them. Its two clock pins load 50 fF, which on a
register's own leaf would have delayed that leaf by about 300 ps. Of those
input nets, the one taken is the one whose driver then has the shortest way
to its farthest load. Taken at its pin nearest the register file instead, a
net ran 80 um from its driver to the last of four register files' buffers,
with 89 ps of slew there at the typical corner (run 039).

The tree is built of SLVT buffers (``BUFx4`` to ``BUFx24``). With the
platform's RVT buffers the insertion delay was 416 ps at the slow corner, and
every port path of the top lost a tenth of the clock latency to the early and
late derates. The figures of the tree of run 043 are given below.

==========================================  ====================
Quantity                                    Value
==========================================  ====================
Registers and clock gates                   21,754
Insertion delay of the view (slow corner)   198 to 273 ps
Insertion delay of the view (fast corner)   128 to 189 ps
Largest slew at a clock-tree pin (typical)  45.1 ps, at a
                                            register
==========================================  ====================

The tree builder holds slew at the registers only, and the nets between tree
cells are then mended as section 5.3 describes.

The tree builder balances a gated branch against the free ones coarsely. On
the kit's register file view, the branch behind the clock gate of the
dispatch's low header half stood about 43 ps before the mean arrival at
sign-off, and one of its registers, ``header_low_q[131]``, ends a scan chain
and is a port register, against the bar of 33.9 ps (run 048). A port
register more than 20 ps before the mean by the tree stage's estimate
therefore gets ``BUFx2`` SLVT buffers of its own on its clock pin, one at a
time, until it lies within 20 ps (``flow/common/port_register_clock.tcl``),
which keeps it behind its own clock gate. Late pipe port registers are not
moved up a level, as they are at the top: 142 of them moved onto a few
upper nets, which then ran slow (record of run 048).

On extracted wires before the routed repair, a port register more than
25 ps after the mean moves one level up in the same way at both levels
(``flow/common/routed_setup.tcl``), which leaves 8.9 ps for sign-off's own
extraction. In run 054 three BIST result registers of the pipe stood 45 ps
after the mean there, behind a leaf buffer whose input lay 6 ps after it,
and the next port register 24.7 ps. Only the few registers past that limit
move, so the upper nets keep their load.

5.2 Top clock tree
------------------

The top's tree is built at the slow corner like the pipe's, of SLVT buffers,
with the four pipes' clock pins on it and the banks on copies of leaf
buffers. The tree builder balances the pipes by the insertion delay of their
views, but left their registers up to 100 ps ahead of the top's mean
arrival, so that the stream inputs, which the pipes capture, missed and the
pipes' outputs had time to spare (record of run 018). Once the constraints
have been read again behind the tree, each pipe's clock pin is therefore set
back by a chain of ``BUFx2`` SLVT buffers, added one at a time while the
worst setup slack into the pipe stays below that out of it by more than the
last buffer's delay, and while the stream inputs keep a hold slack of 0 ps by
the tree stage's estimate (``flow/tte_top/block_clock_delay.tcl``). The
stream inputs pass the top through port buffers only, so the set-back alone
places their window, and hold buffers on them cost setup. In run 043 each
pipe stands behind one buffer.

The registers at the ports with budgets may lie 5% of the period, 33.9 ps,
from the mean clock arrival of the top's registers. The buffers on long
clock wires (section 5.3) left the two BIST result registers 42 ps after
the mean in run 043. Behind the set-back, a port register more than 20 ps
after the mean by the tree stage's estimate therefore takes its clock from
the input net of its leaf buffer, one level up, where that arrival lies
within 20 ps of the mean (``flow/common/port_register_clock.tcl``). The
pipe buffers its early port registers by the same rule (section 5.1).

Long clock wires are buffered after the tree, since one branch ran 300 um
behind one buffer. Those buffers are ``BUFx12f`` in SLVT. In RVT, two of them
on the way to most of the top's registers took 144 ps at the slow corner and
68 ps at the fast one, which the pipes' clock pins did not see, and the
stream inputs lost the difference from their window (record of run 035).

Before routing, hold buffers go only where the estimate misses by more than
10 ps, and the repair on global routes mends setup alone. The tree stage
foretold the stream inputs' hold 10 to 15 ps short (9.3 ps at the median on
run 050), and the global routes
put the clock tree 20 to 40% slower than the extracted routes do. Hold is
repaired on the extracted routes, with SLVT buffers, and only at ends under
the margin. By default the repair also padded ends that already met it, and
half of the top's 11,161 hold buffers of run 049 stood on paths with 30 ps
or more in hand (record of run 050). The margin of 8 ps by the flow's
extraction covers two differences. Sign-off extracts the final layout again
and times each corner in a session of its own, where the port reference
register is the one nearest that corner's mean clock arrival. On run 044 it
read hold at most 4.2 ps below the flow's figure at any fast-corner endpoint
within 30 ps of its limit (bank write data and scan shift paths, from the
extraction), and 0.5 to 1.8 ps below it on the stream inputs (record of run
045). Sign-off times the pipes by their views, and flat timing read the
stream input ``rx1_tvalid`` 5.2 ps below sign-off on run 049. A margin of
6 ps could leave a stream input near zero by flat timing, and one of 10 ps
cost 2.6 ps of setup in the stream window, so 8 ps is taken, which held
6.3 ps by flat timing on a copy of run 049. The flow's routed report reads
the level's constraints again on the extracted wires, as the repair does,
so continuous integration judges the same figure (record of run 045).

The repair judges hold on its working extraction, which prices exactly only
the nets that can decide timing, and Vt recovery follows it, so the full
extraction read 7.96 ps at one scan input of run 054. The routed stage
therefore ends with an ECO on the full extraction
(``flow/common/routed_hold_eco.tcl``). Each end under the margin plus
0.5 ps takes one SLVT ``BUFx2`` before its pin where setup through it has
50 ps, so that 30 ps stay behind the buffer, and only the split nets are
routed again. In run 055 it buffered 90 ends, 52 of them stream inputs of
the pipes. The pipe's routed margin is a setting of its repair rather than
a target, and an ECO there changes the views that the top is built on, so
the pipe takes none (record of run 055).

The tree stage of the top still pads the ends that it mends past its
margin, in RVT. Mended only to the margin, it left more ends to the routed
repair, whose SLVT buffers give less hold each, and the top took 3,856 hold
buffers against 3,484 (record of run 052).

The pipe is laid out with 30 ps in hand on its stream ports, for setup at
both edges, because the 5% clock derates of
sign-off take from both edges of the stream window at the top (review
finding T1).

5.3 Slew between tree cells
---------------------------

The tree builder holds slew at the register clock pins, and leaves the nets
between tree cells to their wires. In run 040 a net from the root buffer of
a gated branch at the top ran 247 um to its 18 leaf buffers, and their
inputs saw up to 91 ps at the typical corner, against the limit of 60 ps;
the pipe had 9 such pins and the top 22. Once the register files and banks
are on the tree, every clock net whose slowest load sees more than 52 ps at
the slow corner, by the placement estimate, is mended in up to six passes:

* A net driven by a tree buffer gets a copy of that buffer, fed from the
  same net, which takes over the half of the loads away from the driver and
  stands at their centroid, but no further than 45 um from the driver or
  port of its input net. Both copies stay at one level of the tree, so the
  loads keep their latency within a few picoseconds. Unclamped, a copy on a
  trunk of wire buffers at the top drew a 300 um wire with 242 ps of slew
  at its input.
* A net driven by a clock gate gets the next larger gate.
* The root buffer's own net, where it has a single load, gets a repeater
  halfway, which delays the whole tree alike.

The copies and gates are then legalized. The limit of 52 ps holds for nets
with register or block loads, whose routed slew stayed under the estimate.
Nets that drive only tree cells are held to 44 ps, because without the
tree's spacing rule their routed slew came out 8 to 10 ps above the
estimate, and 25 ps on one net (run 042). Long clock wires are buffered
every 60 um, since at 100 um the next buffer saw 95 ps. The table below
gives the largest slew at any clock-tree pin at the typical corner, by the
project's own check on the final layouts.

=========  ===========================  ===========================
Run        Pipe                         Top
=========  ===========================  ===========================
040        88.9 ps, 9 pins over 60 ps   91.0 ps, 22 pins over 60 ps
042        66.6 ps, 2 pins over         95.3 ps, 1 pin over
043        45.1 ps                      44.3 ps
044        as run 043                   39.7 ps
054        50.0 ps                      39.7 ps
055        as run 054                   39.7 ps
=========  ===========================  ===========================

In runs 043 and 044 the pipe has 11 buffer copies and 69 larger clock
gates, and the top 3 copies and 48 larger gates.

Neither estimate sees a detour. In a trial top of run 054 the router led
one net of the top's arbiter write-data branch round the crowded centre
channel. That net
read 42 ps at placement, 76 ps on the global routes and 114 ps extracted,
and its registers took their clock 118 ps after the stash and insert
registers that feed them, so hold missed by 22 ps. The same mending
therefore runs again before the routed repair, on extracted wires, for every
clock net above 70 ps at the slow corner (``flow/common/routed_setup.tcl``).
That limit stands for 60 ps at the typical corner, since tree nets read
1.17 times as much at the slow corner. Nets between tree cells are mended
first, then, once extracted again, the nets to registers, so that a slew
taken over from the net before is not mended twice. Only the new and resized
cells move, and only the changed nets are routed again. In that trial every
other clock net read at most 59 ps extracted at the slow corner, and the
top took two buffer copies. The final layouts of runs 054 and 055 have no
such net.

6. Scan
=======

The flops are swapped to ``SDFH`` by an odb script after the floorplan, each
under its own name, with ``SE`` on ``scan_en``. The two stages of every
``tte_sync`` synchronizer stay plain. After global placement the scan flops
are grouped by the clock port that reaches them through clock gates and
buffers, the chains are shared out among the clock domains by flop count, and
each domain's flops are ordered in a serpentine through 5.4 um bands of rows
and cut into chains of equal length. The largest domain takes the first
ports. The pipe has eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``.
The top has four on ``scan_in[35:32]`` and ``scan_out[35:32]``, three on
``core_clk`` and the last, which holds the register port's flops, on
``reg_clk``, so ``scan_in[35]`` and ``scan_out[35]`` are timed on
``reg_clk``. ``SDFHx1`` has only an inverting output, so every
chain inverts. The chain order of each level is written to
``build/LEVEL/scan_chains.txt``.

In the pipe the chains are regrouped once the clock tree is built. Each chain
keeps its flops and its ports, and its flops are reordered so that those on
one leaf net of the tree follow each other, in the order of their first place
in the chain. A link between two leaves misses shift hold by their skew, and
with the chains in location order alone hold repair put 4,826 buffers on SI
pins. Regrouped, the 21,754 flops have about 1,450 links between leaves, and
hold repair adds 3,000 to 4,200 buffers in all, most of them in chains on the
stream inputs, whose minimum delay is 0. Each ``scan_out`` port is driven by
a ``BUFx4`` beside its pin, because the last flop of a chain can stand far
from the port and the port would otherwise drive the top's load through the
pipe's own wire (record of run 035).

7. Flow settings
================

The flow is OpenROAD-flow-scripts on the ASAP7 platform, run stage by stage
from the project's Makefile, which restarts a level from the first stage whose
inputs have changed in content. The settings are given below by stage.

==============  ===============================  ================================
Stage           Setting                          Reason
==============  ===============================  ================================
Synthesis       Slow corner, LVT and RVT, flops  The outline and the first timing
                at the scan flop's area and      must hold after the scan swap
                setup
Synthesis       ``FAx1`` not used                The kit's only full adder is
                                                 too weak for the sum paths
Synthesis       ``AO322``, ``OA222``,            The router could not reach all
                ``AO222``, ``AND5`` and ``OR5``  their pins where they gathered
                not used                         in the lanes' multiplexers
                                                 (run 009)
Floorplan       Outline from the netlist         66% starting utilization
Floorplan       Macro halo 1.08 um for rows and  Room for the rails' ends and
                cells                            the pins' vias
Floorplan       Soft blockages in the pin        Tracks for the macro pins
                channels
Floorplan       Pipe: hard blockage over the     Tracks for the read data that
                row channel                      passes the west column
Floorplan       Top fences for the table units   Units at their pins and buses,
                with free lanes between them     buffers between them
Placement       Timing- and routability-driven   The lanes' header buses ran
                global placement, with cells     one track short on the crowded
                swelled until routes fill 90%    edges at the default of 100%
                of the tracks
Placement       Pipe: target density 0.80, no    The cells fill 78% of the free
                area filled beyond 82%           rows; at 0.83 and 0.90 the
                                                 lanes were packed to 85-99%,
                                                 where detailed routing failed
                                                 (run 010)
Placement       A buffer behind every data       One pipe input drove a gate
                input port                       directly after port buffering
Placement       Scan stitch after global         Chains follow the cells
                placement
Placement       Setup repair after detailed      Placed timing is judged with
                placement, with ideal clocks     scan flops, gates and derates
Placement       LVT, RVT and SLVT for repair     SLVT on late paths only; the
                                                 pipe has under 10%
Placement       Top density 60%                  The top's fences fill to about
                                                 55%
Clock tree      Pipe: wires on M5, 50 ps slew,   Section 5.1
                30 ps skew, register files on
                leaf buffer copies, repair
                after the constraints are read
                again
Clock tree      Pipe: chains regrouped by clock  Section 6
                leaf
Clock tree      Pipe: port registers more than   Sign-off's port skew bar of
                20 ps before the mean arrival    33.9 ps (section 5.1)
                behind buffers of their own
Clock tree      SLVT buffers at both levels      Shorter insertion delay, so
                                                 less clock derate on port paths
Clock tree      Drivers of long tree nets        Slew between tree cells, which
                copied, clock gates sized up,    the tree builder does not hold
                clock wires buffered every       (section 5.3)
                60 um
Clock tree      Top: pipes on the tree, banks    The pipes are balanced by their
                on leaf buffer copies, pipes'    views' insertion delay; the
                clock pins set back by a chain   tree left them about 100 ps
                of buffers as far as the         early, and the stream inputs'
                stream inputs' hold allows,      window lies between the two
                long clock wires buffered in     corners' clock arrivals
                SLVT                             (section 5.2)
Clock tree      Top: port registers more than    Sign-off's port skew bar of
                20 ps after the mean arrival     33.9 ps (section 5.2)
                moved one tree level up
Clock tree      Top: hold buffers before         The estimates foretold hold
                routing only for misses beyond   short on the stream inputs
                10 ps, padded past it, none on   (section 5.2); mended only to
                global routes                    the margin, more ends went to
                                                 the routed repair (run 052)
Clock tree      Pipe: hold mended only at ends   The routed repair would mend
                under 8 ps, none on global       them anyway (section 5.1)
                routes
Routing layers  M2 to M5 in the pipe, M2 to M7   The specification's layers
                at the top
Routed repair   Setup and hold on extracted      The flow's extraction read the
                wires after detailed routing,    pipe 17 ps short, which its
                in rounds routed and extracted   views carried to the top
                again; fences taken off first    (record of run 030)
Routed repair   Top: SLVT buffers, 5 ps setup    An SLVT hold buffer costs the
                margin                           slow corner about 1.5 times
                                                 its fast delay, RVT 2.6 times
Routed repair   Top: four rounds, 8 ps hold      The third round still gained
                margin                           4 ps of setup on the kit's
                                                 bank view (run 046); the
                                                 margin is derived in section
                                                 5.2
Routed repair   Hold mended only at ends under   The default padded ends that
                the margin                       met it, which left 5,009 of
                                                 the top's hold buffers on
                                                 paths with 30 ps or more in
                                                 hand (record of run 050)
Routed repair   Cells off the clock network      SLVT share of the
                with 60 ps of setup slack step   specification, 32% at most,
                one Vt slower, twice (SLVT to    and leakage; the margin covers
                LVT, LVT to RVT), and back       the 20 ps between the flow's
                where their paths fall under     extraction and sign-off's
                30 ps
Routed ECO      Top: one SLVT ``BUFx2`` at each  The repair's working
                end under 8.5 ps of hold by the  extraction read up to 0.1 ps
                full extraction, where setup     more hold than the full one;
                has 50 ps                        30 ps of setup stay behind the
                                                 buffer (section 5.2)
Global route    Pipe: 25% of M2 and M3 and 15%   M4 and M5 hold no cell pins,
                of M4 and M5 kept in reserve     and the grid's vias on them
                                                 are blockages already
Global route    Pipe: V4 and M5 blocked over     A via on such a pin reaches
                the register file pins within    the bar (section 4.1, run
                24 nm of a supply bar            045)
Global route    Pipe: may end with overflow      The last edges are a track
                                                 over, inside the reserve, and
                                                 detailed routing judges them
Corners         Slow and fast                    Setup at the slow corner and
                                                 hold at the fast one
Fill            Blockages removed first          Fillers in every row, so that
                                                 no n-well is left without a tap
==============  ===============================  ================================

8. Checks
=========

``make check`` holds the placed design and the flow settings to this
document. It reads the floorplan and placed DEF of each level and the chain
file, and fails on any of the misses below.

=====================  ======================================================
Check                  Rule
=====================  ======================================================
Utilization            Pipe at 66% within 1.5 points at the floorplan
Outline                Pipe aspect ratio between 1:1.5 and 1:1.7
Keep-outs              No cell within 1 um of a macro, and the pin channels
                       at most 45% full after legalization
Pins                   Streams on the outer edge, rx above tx, all else on
                       the inner edge; at the top by port, and the rest on
                       the south edge
Macros                 Register files in R0 with free pin channels; pipes
                       and banks in the orientations of section 1.3
Channels               Top channels within 8 um, centre channel 23 to 27 um
Chains                 Eight in the pipe and four at the top, every scan
                       flop in exactly one, no synchronizer stage, every
                       ``SI`` connected
Layers                 The flow's top signal layer, the grid's top layer,
                       and every pin at or below the signal layer
=====================  ======================================================

The check was seen to fail on the bad floorplan kept in
``tests/cases/floorplan_bad``, which ``make check`` runs as an expected
failure.

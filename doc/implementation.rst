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

The derivation for the present netlist is given below.

===================================  ==================
Quantity                             Value
===================================  ==================
Cell area with scan flops            14,298 um2
Macro area (8 + 2 register files)    2,452 um2
Tap cells (every 25 um in each row)  174 um2
Core area (65.4% after rounding)     25,859 um2
Die                                  131.004 x 208.440 um
Core                                 126.684 x 204.120 um
===================================  ==================

1.2 Pipe macros
---------------

The eight payload register files (``fakeregfile_128x64``, 8.36 x 33.6 um) are
placed in two rows of four in the south of the core, flush with its south and
east edges, all in R0. Their pins are all on the west edge in M4, so each
macro has a 12 um pin channel on its west side, and a 9.6 um routing channel
separates the two rows. The two metadata register files
(``fakeregfile_32x46``) are stacked in R0 in the north of the core, 14 um in
from the east edge, beside the lookup pins. Macros are found by their master
name and placed with their corners on the 0.108 um grid in x and the 2.16 um
grid in y, where rows and M4 tracks meet.

The keep-outs are listed below.

=====================================  =========================================
Region                                 Rule
=====================================  =========================================
1.08 um round every macro              No rows, no cells
Payload pin channels (12 um wide)      Soft blockage, cut round the tap cells:
                                       empty in global placement, open to
                                       buffers and legalization
=====================================  =========================================

A payload macro has about 210 signal pins, which leave on M4 and turn onto
M3 and M5 in the channel. The global route of the placed pipe, before the
clock tree, decided the rule. With the channels at 40% density, 33,755 gcell
edges overflowed and 29% of the die asked for more than detailed routing can
fill, at up to 210% beside the payload rows. With the channels kept free of
cells in global placement, 1,957 edges overflowed and 6.5% of the die was
over 100%, at up to 136%, and placed timing was no worse. A routing channel
of 18 um between the rows, at 40% density, made both worse, so the rows keep
9.6 um.

1.3 Top outline
---------------

The top outline is derived from the pipe and bank sizes. The spine holds two
columns of ``fakeram7_256x256`` banks (33.25 x 84 um), the west one flipped
about y, so that both face a centre channel of 25.056 um. Each column holds
two banks above and two below a gap of 8.64 um on the horizontal centre line.
The channels, all within the specification's 8 um, are given below.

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
6.48 um) and the bank stack (4 x 84 + 8.64 um) high. With the present pipe this gives
382.536 x 439.560 um, against about 320 x 350 um in the plan, which assumed a
pipe of 102 x 162 um.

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
banks read by one lookup share a column and its key. The registers of each
bank are held by an inclusive region in the half of the centre channel in
front of its pins, because the insert engine also reads their data and would
otherwise draw them away from the compare.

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

The top's budgets are the specification's. The pipe's budgets are derived from
them. A stream passes the top through one port buffer (``BUFx4``, about 20 ps
at the slow corner with the channel load) and at most 8 um of channel wire, so
25 ps is added to the top's budget on every stream port. The lookup,
configuration, event and BIST ports are registered on both sides, and each
side gets half the period. Port delays count from the mean clock arrival at
the registers, and the top's tree balances the pipes' insertion delay, so no
clock term enters. The budgets of the pipe are given below.

==============================  ========  ========  ===================
Ports                           Input     Output    Source
==============================  ========  ========  ===================
``rx_*``                        330 ps    330 ps    305 ps + 25 ps
``tx_*``                        295 ps    295 ps    270 ps + 25 ps
Lookup, configuration, events,  339 ps    339 ps    half of 678 ps
BIST, ``core_rst_n``
``scan_in``, ``scan_out``       half the period of the mode
==============================  ========================================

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
M5     vertical    0.12 um    5.4 um      Across the rails and the macros
M6     horizontal  0.864 um   4.32 um     Block pins for the top's M7
=====  ==========  =========  ==========  ==================================

M6 carries no signal in the pipe, so its straps are wide. The register files'
M4 supply bars are reached from the M5 straps above them.

4.2 Top
-------

The top's grid adds M7 straps, which cross the pipes' M6 pins, and an M8/M9
mesh fed by the bumps. The straps are given below.

=====  ==========  =========  ==========
Layer  Direction   Width      Pitch
=====  ==========  =========  ==========
M5     vertical    0.12 um    5.4 um
M6     horizontal  0.288 um   10.8 um
M7     vertical    0.544 um   10.8 um
M8     horizontal  1.6 um     12.5 um
M9     vertical    1.6 um     12.5 um
=====  ==========  =========  ==========

The vias between M6 and M7 and between M7 and M8 are placed at a cut pitch of
0.078 um, and those between M8 and M9 at 0.114 um, because the arrays that the
grid generator draws by default break the V6 spacing rule and the wire
checks. VDD and VSS bumps alternate on a 50 um grid over the whole outline,
starting 25 um from the lower left corner, and are the grid's only sources.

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
repaired, and the shift paths are repaired for hold as well. In that reading
only the hold checks of ``scan_in`` and ``scan_out`` are kept, since their
setup belongs to shift mode.

Uncertainty is 20 ps for setup and 8 ps for hold, and derates are 5% early and
late on cells and nets, with 10% on the macros, whose Liberty has a typical
view only.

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
Floorplan       Outline from the netlist         66% starting utilization
Floorplan       Macro halo 1.08 um for rows and  Room for the rails' ends and
                cells                            the pins' vias
Floorplan       Soft blockages in the pin        Tracks for the macro pins
                channels
Placement       Timing- and routability-driven   The default
                global placement
Placement       Scan stitch after global         Chains follow the cells
                placement
Placement       Setup repair after detailed      Placed timing is judged with
                placement, with ideal clocks     scan flops, gates and derates
Placement       LVT, RVT and SLVT for repair     SLVT on late paths only; the
                                                 pipe has under 10%
Placement       Top density 60%                  The top's cells fill a fifth of
                                                 its rows and would spread
Routing layers  M2 to M5 in the pipe, M2 to M7   The specification's layers
                at the top
Corners         Slow and fast                    Setup at the slow corner and
                                                 hold at the fast one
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

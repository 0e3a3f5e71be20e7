==============================================================================
Zakynthos-TTE integration notes
==============================================================================

1. Block
========

``tte_top`` is delivered to chip integration as one hardened block in ASAP7.
It contains the four receive pipes (``u_pipe0`` to ``u_pipe3``, one hardened
``tte_pipe`` placed four times), the shared table with its eight
``fakeram7_256x256`` banks, the insert engine and the register port. The block
has one supply domain (VDD and VSS), fed by bumps over its whole outline.
Ports, packet rules and registers are given in the Zakynthos-TTE
specification, and what is seen at the ports in the Zakynthos-TTE interfaces.

The main figures of the block are given below. Each figure carries the run
that made it.

===========================  ====================================  ==========
Item                         Value                                 Run
===========================  ====================================  ==========
Outline                      379.512 x 435.240 um (165,179 um2)    055
Core                         377.352 x 433.080 um, 1.08 um inside  055
                             the outline on all sides
Pipe outline                 129.492 x 206.280 um                  055
Signal pins                  5,052
Macros                       8 ``fakeram7_256x256`` at the top,
                             8 ``fakeregfile_128x64`` and
                             2 ``fakeregfile_32x46`` in each pipe
Synthesized cells            77,891 in each pipe, 44,360 in the    055
                             top's own logic, 355,924 in all
Setup, slow corner           +11.2 ps at the top, with the pipes   055
                             by their views, +18.6 ps in the pipe
Hold, fast corner            +3.6 ps at the top, +7.5 ps in the    055
                             pipe
Flat setup and hold          +9.4 ps and +8.0 ps in all three      055
                             modes, by the project's check
Sign-off                     SIGNOFF PASS, pipe and top            055
===========================  ====================================  ==========

Timing is signed off at the kit's corners below. Power and IR drop are taken
at the typical corner.

======  =======  ===========  ==========================================
Corner  Supply   Temperature  Use
======  =======  ===========  ==========================================
SS      0.63 V   100 C        Setup, the 678 ps clock
TT      0.70 V   25 C         Power, IR drop, clock-tree slew
FF      0.77 V   0 C          Hold
======  =======  ===========  ==========================================

2. Views
========

2.1 Building the views
----------------------

``make handoff`` writes the views of both levels from their final layouts
into ``build/handoff/LEVEL/``, where ``LEVEL`` is ``tte_pipe`` or
``tte_top``. The views and the script that writes each are given below.

=================================  ===================  =========  ==================================
View                               Corners or modes     Committed  Script
=================================  ===================  =========  ==================================
Routed database, DEF and GDS       --                   no         copies of the flow's final files
Verilog netlist, with and without  --                   no         ``flow/handoff/netlist.tcl``
supply pins
SPEF                               SS, TT, FF           no         ``flow/handoff/parasitics.tcl``
LEF abstract                       --                   yes        ``flow/handoff/lef.tcl``
Liberty                            slow, typical, fast  yes        ``flow/handoff/liberty.tcl``
SDC                                func, shift, mbist   yes        ``flow/handoff/constraints.tcl``,
                                                                   ``min_delays.py``
Pin-order tables                   --                   yes        ``flow/handoff/pin_order.py``
Timing summary                     by mode and corner   yes        ``flow/handoff/timing.tcl``,
                                                                   ``timing_report.py``
Area and utilization               --                   yes        ``flow/handoff/area.tcl``
Power and IR drop                  peak, 1.25 x peak    yes        ``flow/handoff/power_ir.py``
DRC and LVS summary                --                   yes        ``flow/handoff/signoff_summary.py``
Scan chains                        --                   yes        ``flow/handoff/scan_chains.py``
Manifest of the large views        --                   yes        ``flow/handoff/manifest.py``
=================================  ===================  =========  ==================================

The kit's extraction rules hold one RC corner, so the three SPEF files are
equal. They are written under each corner's name so that a setup of three
corners finds one for each. Each Liberty corner is written in a session of
its own, because with several corners loaded each arc of the timing model
took the slow corner's clock-to-output delay. The models are written from
the constraints without ``set_driving_cell``, which the model writer would
count into every arc. Hold read through the pipe's views can still lie
above flat timing. On run 049 the top's stream input ``rx1_tvalid`` had
7.7 ps of hold slack through the view and 2.5 ps by flat timing, so hold
across the pipe's boundary should be judged flat. The SDC of each mode is a
plain file with that mode's case analysis written in, and it is read without
any script or setting of the project.

The SDC is written from the final layout at the slow corner. Each port delay
counts from the clock pin of the register nearest that corner's mean clock
arrival (``-reference_pin``), so the maximum delays give the budgets of
section 5 exactly at the slow corner. At the fast corner another register is
nearest the mean. Counted from the slow corner's register, the pipe's inputs
would read 5.2 ps and the top's outputs 1.0 ps more hold slack there than
the project's constraints give (run 050). Each minimum delay is therefore
lowered by what its port reads above the project's constraints at the fast
corner, plus 1 ps for the difference between timers. On run 050 that gave
minimum delays of 0 to -7.6 ps in the pipe and 0 to -2.0 ps at the top.
``make handoff`` then times every port with both files at both corners and
fails where the hand-off SDC reads more hold slack at either corner, or more
setup slack at the slow one, than the project's constraints
(``flow/handoff/port_slack_check.py``). Setup at the fast corner can read up
to 18.1 ps more, on ports with 148 ps or more in hand, and is not judged.

The top's GDS contains the layout of the pipes. The 48 macros are empty
cells in it (section 9.1). The top's netlist instantiates ``tte_pipe``, so
flat timing of the chip reads the top's netlist and SPEF together with the
pipe's netlist and SPEF at each of ``u_pipe0`` to ``u_pipe3``.

2.2 Committed views
-------------------

The small views are generated files, committed under ``handoff/`` and
rewritten by ``make handoff``. They are the LEF abstract, the three Liberty
corners and the three mode SDCs of both levels, the report excerpts and the
pin-order tables. ``handoff/tte_top_pins.csv`` and ``handoff/tte_pipe_pins.csv``
give the order and place of the pins of each level, and
``handoff/tte_pipe_pins_in_top.csv`` gives the pipe's pins as they lie in the
four copies placed in the top. ``handoff/MANIFEST.csv`` lists the large
views, which stay in ``build/handoff/`` and are not committed.

2.3 Reports
-----------

The reports of each level are listed below.

==================  ===========================================================
Report              Contents
==================  ===========================================================
Timing              Setup and hold in each mode (func, shift, mbist) at each
                    corner
Power and IR drop   Power at the peak workload, and the drop of each rail at
                    peak and at 1.25 times peak
Area                Die, core, cell and macro area, and utilization
DRC and LVS         Summary of the sign-off checks (section 9.1)
Scan chains         Each chain's clock, length and flops in chain order
==================  ===========================================================

3. Clocks and resets
====================

3.1 Clocks
----------

The block has two clocks, listed below. Both enter on the south edge on M5.

============  ============  ==========  ==========================================
Clock         func, mbist   shift       Notes
============  ============  ==========  ==========================================
``core_clk``  678 ps        10 ns       Pipes, table, BIST controllers
``reg_clk``   5 ns          10 ns       Register port only. Asynchronous to
                                        ``core_clk``, so no phase relation is
                                        needed
============  ============  ==========  ==========================================

Setup uncertainty is 20 ps and hold uncertainty 8 ps on both clocks. Derates
are 5% early and late on cells and nets, and 10% on the banks, whose Liberty
is typical only.

Port budgets count from the mean clock arrival at the block's registers. The
chip's clock tree must therefore place the edge at the MAC and classifier
registers against the insertion delays below, measured from the clock pin
(sign-off, run 055).

============  ========  ========  ========
Clock         SS (ps)   TT (ps)   FF (ps)
============  ========  ========  ========
``core_clk``  517       403       342
``reg_clk``   216       164       137
============  ========  ========  ========

3.2 Resets
----------

The two resets are listed below. Both are active low, asserted
asynchronously and released through a synchronizer on the clock given below.
Behind the synchronizers all registers are reset synchronously, because no
ASAP7 scan flop has an asynchronous reset, so both clocks must run while
either reset is asserted.

==============  ============  ==============================================
Reset           Released on   Minimum length
==============  ============  ==============================================
``core_rst_n``  ``core_clk``  8 ``reg_clk`` cycles (40 ns)
``reg_rst_n``   ``reg_clk``   8 ``reg_clk`` cycles (40 ns)
==============  ============  ==============================================

Either reset may be asserted alone, in any cycle, or together with the
other, and no order is required between them. Each is carried into the other
domain through a two-stage synchronizer and is seen there two or three of
that domain's cycles late. The minimum length is twice the four ``reg_clk``
cycles that a reset needs: one because the pin changes between edges, two
for the other domain's synchronizer, and one for the ``reg_clk`` side to
withdraw a request and drop ``reg_ack``. The same steps take 2.7 ns on the
``core_clk`` side. At power-up both resets are asserted together.

The requester must drop ``reg_req`` while ``reg_rst_n`` is asserted. A
request held through the reset would be sent again and start its command
twice. A requester that drops it from a register on the second ``reg_clk``
edge after it sees the reset finishes within the minimum length.

The effect of each reset is given below.

====================  ========================================================
Reset                 Effect
====================  ========================================================
``core_rst_n`` alone  Clears the pipes, the table logic, the stash, the pipe
                      configuration, the counters and the registers. A running
                      command is abandoned and its outcome is lost. After the
                      release the table is cleared. The ``reg_clk`` side of
                      the register port is not reset, and an access in
                      progress completes after the reset. An insert, delete
                      or search is then rejected until its ``KEY`` and
                      ``ACTION`` words have been written again
                      (Zakynthos-TTE specification, section 9.5)
``reg_rst_n`` alone   Clears the ``reg_clk`` side of the register port, and
                      the ``core_clk`` side's handshake once it sees the
                      reset. Streams, table, registers and a running command
                      are not affected. An access that the core had already
                      taken is still carried out
Both                  Both of the above. The register port starts idle
====================  ========================================================

No port accepts a transfer while the logic behind it is in reset. The ports
behave as below during and after a reset.

==============================  ==============================================
Port                            Behaviour
==============================  ==============================================
``rxN_tready``                  Low from the first ``core_clk`` edge of a
                                core reset until the table clear has finished
                                and the pipe holds four credits, at most 300
                                ``core_clk`` cycles after the release
``txN_tvalid``                  Low from the first ``core_clk`` edge of a
                                core reset. A packet being sent is cut off
                                without ``txN_tlast``, and the classifier
                                must drop it
``reg_ack``                     Low from the first ``reg_clk`` edge of a
                                register reset. In a core reset it rises for
                                no access, and one already high falls and
                                stays low until ``reg_req`` falls
``reg_rdata``                   0 after a register reset, kept through a core
                                reset
``mbist_done``, ``mbist_fail``  Low during a core reset
==============================  ==============================================

A beat offered in the first cycle after the release waits for
``rxN_tready``. A receive packet cut by a core reset is dropped, so the MAC
must restart it. ``reg_req`` raised in the first ``reg_clk`` cycle after
``reg_rst_n`` rises is taken two cycles later. A command cut off by a
register reset may have been carried out and can be repeated (Zakynthos-TTE
specification, section 9.5).

4. Modes
========

The three modes are set by static test inputs, as given below. The inputs
are never registered and are not timed. Sign-off fixes them by case analysis
in each mode.

=========  =============  ===========  ============  ==========  ==========
Mode       ``test_mode``  ``scan_en``  ``mbist_en``  Clocks      Resets
=========  =============  ===========  ============  ==========  ==========
func       0              0            0             678 ps,     released
                                                     5 ns
shift      1              1            0             both 10 ns  released
mbist      0              0            1             678 ps,     released
                                                     5 ns        to start
=========  =============  ===========  ============  ==========  ==========

``test_mode`` selects no logic in this design, because the clock gates take
their test enable from ``scan_en``. It is kept for the tester and held at
its mode's value. ``scan_en`` reaches the scan enable of all scan flops and
clock gates through a buffer tree.

A tester enters each mode as follows.

* func: with the clocks at their functional periods and the three test
  inputs at 0, both resets are asserted for at least 8 ``reg_clk`` cycles
  and released. Traffic starts when ``rxN_tready`` rises.
* shift: ``test_mode`` and ``scan_en`` are set to 1, and both clocks run at
  100 MHz from the tester with both resets held released. For capture,
  ``scan_en`` falls for one tester cycle while ``test_mode`` stays 1. The
  project's scan simulation changes ``scan_en`` and the chain inputs while
  both clocks are low, 3.75 ns or more before both clocks rise together.
  No at-speed capture is constrained.
* mbist: ``mbist_en`` is set to 1 while ``core_rst_n`` is asserted, with
  the clocks at their functional periods. BIST starts when ``core_rst_n``
  is released (section 8.2).

``mbist_en`` may change only while ``core_rst_n`` is asserted. The macro
wrappers hand their pins to the BIST controllers as soon as ``mbist_en``
rises, and the controllers start on it, so a change outside a core reset
corrupts the payload buffers and the table. Leaving shift mode for func
takes a reset of both domains at the functional periods, because shifting
leaves the flops with pattern data. Leaving mbist mode takes a core reset,
during which ``mbist_en`` falls. That reset clears the BIST results, so they
are read first.

5. Port budgets
===============

The budgets count from the mean clock arrival at the block's registers
(section 3.1), and all minimum delays are 0 in the project's constraints
(the hand-off SDC lowers them, section 2.1). Inputs are taken as driven by
``BUFx4_ASAP7_75t_R`` and outputs as loaded with 5 fF. The budgets are
given below.

===========================  ====  ==========  ======  ===============
Ports                        Dir   Clock       Modes   Max delay (ps)
===========================  ====  ==========  ======  ===============
``rxN`` stream inputs        in    core_clk    all     305
``rxN_tready``               out   core_clk    all     305
``txN`` stream outputs       out   core_clk    all     270
``txN_tready``               in    core_clk    all     270
Register port inputs         in    reg_clk     all     2,500
Register port outputs        out   reg_clk     all     2,500
BIST status outputs          out   core_clk    all     339
Chain ends 0 to 34           both  core_clk    shift   5,000
Chain end 35                 both  reg_clk     shift   5,000
Resets                       in    --          --      asynchronous
Test controls                in    --          --      static
===========================  ====  ==========  ======  ===============

Stream inputs and outputs are ``tdata``, ``tkeep``, ``tlast``, ``tuser``
and ``tvalid``, and the BIST status outputs are ``mbist_done`` and
``mbist_fail``. A chain end is a pair of ``scan_in`` and ``scan_out`` bits of
one number. Register port inputs are ``reg_req``, ``reg_write``,
``reg_addr`` and ``reg_wdata``, and its outputs are ``reg_ack`` and
``reg_rdata``. Outside shift mode the chain ends are not timed, because they
reach no register while ``scan_en`` is low and nothing reads ``scan_out``.
Inside the block each reset path is bounded to one core period, so the chip
needs no timing relation between a reset and the clocks.

A stream input must reach its pin within 305 ps of the mean arrival of
``core_clk`` at the block's registers, which leaves the block
678 - 20 - 305 = 353 ps from the pin to its first register. A stream output
must be at its pin within 678 - 20 - 270 = 388 ps of the mean arrival of the
edge that launches it.
The streams pass the top through port buffers only, so a pin's first or last
register is the pipe's ingress or egress register slice.

6. Power
========

6.1 Supply and bumps
--------------------

VDD and VSS bumps alternate on a 50 um grid over the whole outline, starting
25 um from the lower left corner. That gives 8 columns by 9 rows, 36 bumps of
each net. The bump at (25, 25) um is VDD, and a bump is VDD where its column
and row numbers, counted from 0, add to an even number. Each bump is a 16 um pad over three
M9 straps of its net. The bumps are the only sources of the grid, and the
block has no other supply connection.

The grid of each level is given below (Zakynthos-TTE implementation notes,
section 4).

==============  ======================================  ====================
Level           Layers                                  Connection
==============  ======================================  ====================
``tte_pipe``    M1 and M2 rails, M5 and M6 straps       M6 straps are its
                                                        supply pins
``tte_top``     M1 and M2 rails, M5, M6 and M7          Bumps on M9
                straps, M8 and M9 mesh of 1.776 um
                straps at a 5.556 um pitch
==============  ======================================  ====================

6.2 IR drop
-----------

Static IR drop is linear in current, so the specification's limit of 3% per
rail at 1.25 times peak power is 2.4% at peak. It is shared between the
levels as given below, at 0.7 V, with the drop that sign-off measured at peak.

============  ======  =======  ==================  ==================  ====
Level         Share   Budget   Sign-off, VDD       Sign-off, VSS       Run
============  ======  =======  ==================  ==================  ====
``tte_pipe``  0.6%    4.2 mV   0.40% (2.78 mV)     0.38% (2.66 mV)     055
``tte_top``   1.8%    12.6 mV  1.14% (7.97 mV)     0.71% (4.95 mV)     055
Both          2.4%    16.8 mV
============  ======  =======  ==================  ==================  ====

The project's IR check measures the final top with the pipes in place and
adds each pipe's internal drop to the drop at its pins. At 1.25 times peak it
reads 13.6 mV (1.94%) on VDD and 8.3 mV (1.19%) on VSS, against 3% (run 055).
The worst point on each rail lies in the top's grid, at a clock leaf buffer.

Both measurements take ideal supplies at the bump sites. The drop in the
package, the bumps and the chip's supply network is outside them and is
left to the chip's budget.

6.3 Power at the peak workload
------------------------------

The peak workload drives all four ports with back-to-back minimum-size
tunneled frames, every packet a hit, random payload and inserts at their
limit. Its power at the typical corner is given below.

==================================  ========  ==========  =========================
Level                               Power     SRAM        Source
==================================  ========  ==========  =========================
``tte_pipe``                        39.9 mW   22.1 mW     Sign-off, run 055
``tte_top`` with its four pipes     221.9 mW  136 mW      Sign-off, run 055
``tte_top``, project's IR check     300.1 mW  136 mW      1,000 cycles of the
                                                          steady window, run 055
==================================  ========  ==========  =========================

Macro power is the specification's figure at one access a cycle (6 mW for
each ``fakeram7_256x256``, 2.5 mW for each ``fakeregfile_128x64`` and 1 mW
for each ``fakeregfile_32x46``), so all power and IR figures are estimates.
Activity comes from simulation without cell delays, so glitch power is left
out. At 0.7 V, 221.9 mW draws 317 mA. The 300.1 mW of the project's
check, taken at 1.25 times, draws 536 mA.

7. Routing and keep-outs
========================

7.1 Layers
----------

The block uses all metal layers over its outline, as given below, so chip
signals are routed round it.

=======  ==========================================  ==========================================
Layer    Over the pipes                              Over the rest of the block
=======  ==========================================  ==========================================
M1       Cell pins and rails                         Cell pins and rails
M2-M4    Pipe signals                                Top signals
M5       Pipe signals and grid straps                Top signals and grid straps, south pins
M6       Pipe grid and its supply pins only          Top signals and grid straps
M7       Top grid straps at 2.16 um only             Top signals and grid straps
M8, M9   Power mesh only                             Power mesh only
=======  ==========================================  ==========================================

The macros block M1 to M4, so no signal crosses a macro below M5. The
lookup buses cross the banks on M6.

7.2 Pins
--------

The pins lie on the outline, on every second track (0.096 um pitch), as
given below. ``handoff/tte_top_pins.csv`` gives the position of each pin.

=====  ==========================================================  =====
Edge   Pins, in order                                              Layer
=====  ==========================================================  =====
West   From the south: ``tx1`` (y 30.1 to 90.2 um), ``rx1``        M4
       (135.9 to 192.9 um), ``rx0`` (246.7 to 303.7 um), ``tx0``
       (349.4 to 409.5 um)
East   The same heights for ``tx3``, ``rx3``, ``rx2`` and ``tx2``  M4
South  From the west, x 184.0 to 200.3 um: ``scan_in``,            M5
       ``scan_out``, ``test_mode``, ``scan_en``, ``mbist_en``,
       ``mbist_done``, ``mbist_fail``, ``core_rst_n``,
       ``core_clk`` (x 191.820 um), ``reg_clk``, ``reg_rst_n``,
       ``reg_req``, ``reg_write``, ``reg_ack``, ``reg_addr``,
       ``reg_wdata``, ``reg_rdata``
=====  ==========================================================  =====

Each stream pin stands level with the pipe pin that it feeds, on the same M4
track, with one port buffer between them in the die-edge strip.

7.3 Keep-outs
-------------

The block's layout sets no halo outside its outline. Its cells stand at
least 1.08 um inside the outline, and its pins lie on it. The keep-outs
inside the block are listed below for reference.

=================================  ==========================================
Region                             Rule
=================================  ==========================================
Die edge to core                   1.08 um, no rows
Die-edge strips (7.968 um)         Port buffers beside the stream pins, soft
                                   blockage elsewhere
Channels round the pipes           6.48 um, soft blockage away from the
                                   centre area
Round each macro                   1.08 um, no rows and no cells
Pipe payload pin channels          12 um wide, soft blockage 9 um wide
Pipe row channel                   Hard blockage, kept for the read data
Over the pipes on M7               No top signals
=================================  ==========================================

8. Test
=======

8.1 Scan
--------

Scan is full. All flops are in chains except the stages of the
synchronizers. Each chain holds flops of one clock domain, and each stage
inverts, because ``SDFHx1`` has only an inverted output. The chains are given
below (run 055).

============  ======================  ============  ===================
Chains        Pins                    Clock         Flops per chain
============  ======================  ============  ===================
0 to 31       ``scan_in[8N+7:8N]``,   ``core_clk``  2,714 to 2,720
              pipe ``N``
32 to 34      ``scan_in[34:32]``      ``core_clk``  4,609 to 4,610
35            ``scan_in[35]``         ``reg_clk``   85
All 36                                              100,930 in all
============  ======================  ============  ===================

``scan_out`` is numbered as ``scan_in``. The chains do not join across the
levels. Each pipe chain runs from its top pin straight into the pipe and out
again to the ``scan_out`` pin of the same number, and the four pipes carry the
same chains because they are one layout. Chains 32 to 35 hold only the top's
own flops.

The longest chain sets the shift length, 4,610 cycles or 46.10 us at
100 MHz. The scan simulation of the final netlists shifts for twice the longest
chain, captures once and unloads, in 3 x 4,610 + 1 = 13,831 tester cycles, and
passes through all 36 chains (run 055). The order of each chain is in the
scan chain report.

8.2 Memory BIST
---------------

Memory BIST covers all 48 macros through a multiplexer in each macro
wrapper. The controllers run March C- with a solid background, taking the
elements up w0, up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0) and up
r0. All run together at the 678 ps clock. Their run times, from the release
of ``core_rst_n`` to their done flag on the final netlists (run 055), are
given below.

===============  ======  ==============  ===========
Controller       Macros  Cycles          Time
===============  ======  ==============  ===========
Pipe             10      1,544           1.05 us
Table banks      8       2,568           1.74 us
===============  ======  ==============  ===========

``mbist_done`` rises when the slowest controller has finished, 2,568 cycles
after the release. The testbench allows 4,096. A macro that passes is all
zero afterwards. The results can be read as given below.

==================  =========  ===============================================
Result              Where      Meaning
==================  =========  ===============================================
``mbist_done``      Pin        All controllers have finished
``mbist_fail``      Pin        Any macro failed
``STATUS``          0x0001     [2] BIST done, [3] BIST fail
``MBIST_RESULT0``   0x0020     Fail flags of macros 0 to 31
``MBIST_RESULT1``   0x0021     [15:0] fail flags of macros 32 to 47
==================  =========  ===============================================

Macro ``10p + m`` is macro ``m`` of pipe ``p`` (0 to 7 payload, 8 and 9
metadata), and macro ``40 + 2w + h`` is the bank of way ``w`` and half
``h``. A tester runs BIST in the steps below.

#. Assert both resets with ``mbist_en`` at 1, ``test_mode`` and ``scan_en``
   at 0, and both clocks at their functional periods, for at least
   8 ``reg_clk`` cycles.
#. Release both resets.
#. Wait for ``mbist_done``, at most 4,096 ``core_clk`` cycles.
#. Read ``mbist_fail``, or ``STATUS`` and the two result registers through
   the register port.
#. Assert ``core_rst_n``, set ``mbist_en`` to 0 and release the reset for
   func mode.

The netlist BIST simulation plants a stuck bit in one macro and finds it
named by its result bit, for example macro 43 as ``MBIST_RESULT1[11]``
(run 055).

9. Limits of the release
========================

9.1 Not checked
---------------

The points below were not checked, each for the reason given.

==========================  ================================================  ============================================
Item                        What was not checked                              Reason
==========================  ================================================  ============================================
SRAM layout                 The 48 macros are empty cells in the GDS. DRC     The kit's ``fakeram7`` and ``fakeregfile``
                            and LVS take them as their LEF pins               views have no GDS
SRAM timing                 Paths through a macro are estimates, timed on     The macro views have typical Liberty only
                            the typical view with a 10% derate
SRAM power                  Power is the specification's figure at one        The kit's fake memory views model no real
                            access a cycle, so power and IR drop are          memory
                            estimates
Macro views                 Layout and sign-off read the kit's LEF views of   No GDS of the macros to compare with
                            the macros unchanged (from run 045 on). Their
                            wires were checked against those views only
LVS                         No device was extracted. Metal and vias were      ASAP7 has no LVS deck
                            traced to the cells' pins. At the top the pipes
                            were traced to their pins only, and inside at
                            the pipe level
DRC                         The deck ran on 55 of the pipe's 273 windows      Sign-off runs the deck on a sample of
                            and 335 of the top's 1,672 (run 055), and alone   windows
                            at ten further seeds on the pipe and six on the
                            top, which together covered 209 and about
                            870 windows; top seeds 7 to 10 were not run
Stock DRC markers           39,701 markers in 11 rules in the pipe and        Rules that stock blocks break too, which
                            758,681 in 17 rules at the top were not judged    sign-off does not judge
                            (run 055)
Antennas                    Not checked                                       The kit has no antenna rules
Glitch power                Left out of all power figures                     Activity comes from zero-delay simulation
Dynamic drop, EM            Not analysed                                      Sign-off and the project's check compute
                                                                              static drop only
Equivalence                 Scan paths and ``scan_out`` were not compared.    Proofs run with ``scan_en`` at 0
                            33 of 67,488 compare points in the pipe and 71
                            of 49,197 at the top rest on 20,000 random
                            cycles
Crossings                   ``scan_in`` into the pipes is listed as static    Sign-off checks crossings by structure
                            and not verified. Gray coding, pulse widths and   only
                            the data's stability are left to the testbench
Fanout                      Not limited                                       Neither Liberty nor the SDC sets a limit
Non-default rule nets       Held to the LEF's spacing, not the rule's         Sign-off's routing check
At-speed capture            No capture mode is timed. Capture runs at         The specification defines shift mode only
                            100 MHz in the scan simulation
==========================  ================================================  ============================================

9.2 Open items
--------------

The points below stay open on the layouts of run 055 (README, Open items).

* The project's IR check takes its power from 1,000 cycles of the workload's
  steady window on zero-delay netlists, 300.1 mW for the top with its pipes
  against sign-off's 221.9 mW over the whole workload run. One pipe's
  activity stands for all four.
* The top's hold at sign-off is +3.6 ps. By the project's flat check, setup
  is +9.4 ps, from a merge register to the insert engine's current entry,
  and hold is +8.0 ps.
* The pipe holds ``AO33x`` and ``OA33x`` cells, although synthesis was meant
  to leave out all seven- and eight-input cells. Two of the patterns matched
  no cell.
* Four mutants survive, each with the reason why no test catches it. At the
  pipe, a lane's stage valid bits without reset, which empty within ten core
  cycles, well inside the shortest reset. At the top, a stage valid bit stuck
  at 1 where another bit already implies it, an inverted clock at one result
  slot's point gate whose register then takes its value half a cycle early,
  which only frames whose pseudo-header sum is discarded can read in that
  cycle, and a lane's ``stage3_complete`` never loaded, which only packets
  that are never looked up can show from sign-off's all-ones start.
* The top's hand-off Liberty leaves out constraints with ``-to`` or
  ``-through``. The hand-off SDC is not optimistic for hold at either corner
  or for setup at the slow one, by the layout tool's timing. OpenSTA picks
  another reference register at the slow corner and reads the pipe's inputs
  up to 1.1 ps and the top's outputs up to 0.8 ps more setup slack with it
  than the layout tool does (section 2.1).
* After a long ``txN_tready`` stall, up to three idle cycles may fall within
  the first six cycles of the restart (Zakynthos-TTE interfaces, section 3.2).
* Cells are above the plan: 77,891 in the pipe against 70,000, and 44,360 in
  the top's own logic against 35,000.

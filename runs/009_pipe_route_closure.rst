==============================================================================
Run 009: pipe detailed route closed
==============================================================================

Run 008 left the pipe's detailed route at 301 violations and 2 open nets in
the lanes' header multiplexers. Three causes were found in turn, and the
route of run 011 ended with no violation.

Wide-input cells. The violations of run 008 sat under clusters of
``OA332x1``, ``AO331x1`` and ``AND5x1`` cells, whose seven and eight pins the
router could not all reach. Synthesis and repair were given a list of such
cells to leave out (``WIDE_INPUT_CELLS`` in ``flow/common/platform.mk``).
Only ``AO322``, ``OA222``, ``AO222``, ``AND5`` and ``OR5`` were left out:
the patterns ``AO33[123]x*`` and ``OA33[123]x*`` matched no cell, as a
warning of the timer showed later (``STA-0101 there is no library cell
'AO33[123]x*_ASAP7*'``), and the final pipe still holds 6,664 of those cells.
The netlist grew to 82,430 cells and placement still met setup (+13.0 ps).
The route was no better (726 violations, run 009), because the lanes'
squares were still packed to 85-99% of their rows.

Placement density. The free rows are 78% full (``GPL-1004 Minimum Feasible
Density 0.7827``), and the flow's density of 0.83, raised to 0.90 by the
routability mode, let the placer pack the lanes' header registers. At a
target of 0.80 and a ceiling of 0.82 the cells spread evenly, and the route
fell to 82 violations with no open net (run 010).

Register file view. Of those 82, 47 lay on the west edge of the payload
register files, where M4 wires met the macros' supply stripes. The kit's
``fakeregfile_128x64`` view starts its M4 supply stripes at x = 0.048 um, 24
nm from the signal pins and short of its own M4 obstruction at 0.1 um, so a
quarter of its pins lie within the end-of-line rule of a stripe. The router
stopped with ``DRT-9984 Why: the count no longer falls. Cure: fewer wires
over blocks (most over u_buffer.g_payload[6].u_regfile.u_macro)``. A
run-time copy of the view (``flow/macro_view.py``) starts the stripes at 0.1
um, as the 32x46 register file does. The macros have no GDS, so the layout's
shapes are the same. With it the route closed with no violation.

=============================================  ==========  ===========  ======
Run                                            GR setup    Violations   Open
                                                           after route  nets
=============================================  ==========  ===========  ======
008, as landed                                 -9.7 ps     301          2
009, wide-input cells left out                 +1.7 ps     726          3
010 A, ceiling 0.84                            --          644          0
010 B, ceiling 0.82, routability target 0.8    --          1,302        0
010 C, target 0.80, ceiling 0.82               +6.3 ps     82           0
010 C, then the router's finishing pass        --          78           0
010 C, M1 opened to signals                    --          2,990        --
010 C, router time limit of 600 s              --          82           0
011, C with the register file view             -13.2 ps    0            0
=============================================  ==========  ===========  ======

Rerouting only the 51 nets of the violations of 010 C, by removing their
wires and routing again in a session of its own, ended at 18,037 violations,
and was dropped. Opening M1 to signals, which the floorplan allows, crowded
the pins on M1 and was dropped too.

The final report of run 011 gave setup -5.6 ps (TNS -25.2 ps) at the slow
corner after detailed routing, with no repair behind the route. The
extraction of run 010 C had refused the layout (``RCX-0577 28 faults of the
layout; no parasitics are kept``). Sign-off timing of the routed pipe is in
the record of the first whole sign-off run.

The view change is a weakness. A real register file's view would have to
keep that clearance itself, and sign-off reads the same run-time view
(``[[macro]] lef`` in ``signoff/tte_pipe.toml``), so no check compares the
wires with the kit's original view.

Runs 013 to 016 followed the first whole sign-off run of the pipe (run 011's
layout): its M6 straps were wider than the 0.64 um that M6.W.2 allows, its
payload and record register files dropped up to 20.7 mV, a row segment in
the row channel was an n-well island with no tap, and one input port drove
logic with no buffer. The clock tree was also rebuilt of SLVT buffers, which
took the pipe's insertion delay from 416 to 315 ps at the slow corner. Run
016 routed with no violation, and its final report gave setup +10.3 ps at the
slow corner. The port buffer pass also buffered the clock port, so the tree
starts at that buffer.

# Zakynthos-TTE

Zakynthos-TTE is the tunnel termination and decapsulation engine on the
receive side of a 1.6 Tb/s SmartNIC. Four identical 400GbE receive pipes
(`tte_pipe`, hardened once and placed four times) parse the outer headers of
every packet, look the tunnel up in one shared four-way cuckoo table held by
the top level (`tte_top`), verify the outer and inner IP and L4 checksums, and
remove the outer header before the packet goes on to the classifier. VXLAN,
Geneve, GRE (NVGRE included) and IP-in-IP over IPv4 and IPv6 are handled. The
design targets ASAP7 at 1.475 GHz (678 ps) at the SS corner, with 48 SRAM
macros.

<img src="doc/images/tte_pipe_final.png" width="180" alt="Final tte_pipe layout">
<img src="doc/images/tte_top_final.png" width="300" alt="Final tte_top layout">

*The final pipe (run 032, left): payload register files in two rows of four
at the south, record register files at the north-east, stream pins on the
west edge. The final top (run 033, right): four pipes at the corners, the
eight table banks in two columns on the spine, the table logic between the
bank pairs.*

**Status: pipe signed off, top not signed off.** Both levels reach GDS. The RTL is frozen at
commit `fe10153` (specification, section 1). The last whole sign-off runs are those of the pipe (run 026) and the top (run 029), whose misses stand in [runs/026_whole_signoff.rst](runs/026_whole_signoff.rst). Since then the layout repairs timing on extracted routes, clocks the register files from the feed net nearest each macro, and carries new grids at both levels, and the memories' power is the requirements' figure alone (record of run 030). The rebuilt pipe (run 032) is signed off: its whole run ends in SIGNOFF PASS, with setup +11.0 ps, hold +9.7 ps, 49.6 mW and a static drop of 0.57% on VDD and 0.50% on VSS against 0.6% ([runs/signoff/tte_pipe_run032_whole.txt](runs/signoff/tte_pipe_run032_whole.txt)). On the top rebuilt around that pipe (run 033), the pipes' minimum period is met, the power and IR checks pass (263.4 mW, 1.05% and 1.06% against 1.8%, on run 034, which has the same grid), and the slack and electrical checks, run alone, miss setup by 3.2 ps and hold by 4.6 ps on stream inputs into the pipes and the slew limit on 8 pins (0.331 ns against 0.32 ns). The top has had no whole run on these layouts. Every known miss stands in `signoff/pending` with its
figure, and the sign-off excerpts are in [runs/signoff/](runs/signoff/).

## Targets and results

The table gives each target of the specification against the measured
figure, with the run that made it. SRAM figures rest on the fakeram views and
are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, slow corner, pipe | 678 ps | setup +11.0 ps; hold +9.7 ps at the fast corner; port skew within its bar | sign-off, run 032 (SIGNOFF PASS) |
| Clock, slow corner, top | 678 ps | setup -3.2 ps on 35 stream inputs with the pipes by their views; hold -4.6 ps at the fast corner on 21 stream inputs; the pipes' minimum period met | sign-off slack alone, run 033 |
| Clock, flat across both levels | 678 ps | setup -35.9 ps at `tx3_tdata[63]`, hold -3.8 ps | `make flat_timing`, runs 026 and 029 |
| Line rate, four ports, 128-byte tunneled frames | 100% or more | 108.38% | testbench `line_rate` run |
| Line rate, one pipe, 70-byte frames (three lanes) | 100% or more | 113.76% | testbench `line_rate` run |
| Lookup latency without contention | 11 cycles at most | 10 cycles | top unit testbench, run 004 |
| Starting utilization of the pipe | 66% | 65.7% at the floorplan | `make check_layout`, run 026 |
| Plain top channels | 8 um at most | widest 7.97 um | `make check_layout`, run 029 |
| SLVT share | 32% at most | pipe 11.8%, top 10.6%, all 11.6% | `make check_layout`, runs 026 and 029 |
| Static IR drop at peak | 0.6% in the pipe, 1.8% at the top | pipe 0.57% (VDD), 0.50% (VSS); top 1.05% (VDD), 1.06% (VSS) | sign-off, run 032; sign-off IR alone on run 034 (the grid of run 033) |
| Power at the peak workload | -- | pipe 49.6 mW with the memories at the requirements' figures (130.4 mW in run 026 with their Liberty power added); top 263.4 mW with its four pipes | sign-off, run 032; sign-off power alone on run 034 |
| Cells, pipe at `NUM_LANES` = 3 | 70,000 planned | 82,502 synthesized (estimate 18% over) | sign-off size, run 026 |
| Cells, top's own logic | 35,000 planned | 44,183 synthesized (estimate 26% over) | sign-off size, run 029 |
| Coverage, lines and branches | 90% | 99.5% and 98.2% | sign-off coverage, run 026 |
| Mutants caught, all and control | 85% and 70% | pipe 100% and 95%, top 93.3% and 95% | sign-off mutants: pipe with the current testbench, top in run 029 |
| BIST on every macro in simulation | all 48 pass | all pass on the final netlists of both levels, and planted faults are named by their result registers | `make bist_sim`, runs 026 and 029 |
| Scan shift and capture | every chain | 8 pipe chains and 36 at the top pass on the final netlists | `make scan_sim`, runs 026 and 029 |

`NUM_LANES` is 3, the smallest setting, because one lane came to about 10,600
cells and three lanes bring the pipe nearest the planned 70,000 (run 001).
The pipe is still above the plan at that setting.

## Building

The tools the project needs are the installed `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, KLayout,
Verilator, Python 3, and the synthesis, layout, simulation and equivalence
tools listed in [tools/README.rst](tools/README.rst) with their versions and
the steps they run. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks, mutants and coverage, the pipe to its final layout and the top placed, the floorplan and slack checks, early sign-off of both placed levels, equivalence of each placed netlist with its RTL, the pipe's netlist simulations and the layout checks |
| `make signoff` | Both levels from the sources to GDS, a whole `signoff run` of the pipe and then of the top, and the project's own checks |
| `make final` | Both levels to GDS (`build/LEVEL/final.def`, `final.gds`) |
| `make place` | Synthesis, floorplan and placement of both levels; the top first needs the pipe's final views |
| `make check` | The placed layouts and flow settings against the floorplan and scan plan |
| `make own_checks` | Scan shift with capture, reset and BIST simulations of the layout netlists, utilization, channels, SLVT share, clock-pin slew, flat timing and IR drop, each with a known-bad case |
| `make early` | `signoff run --early` on both placed levels |
| `make model` | The two Murphi protocol models (needs the `rumur` package) |
| `make test` | The testbench under sign-off's bench check |

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | Specification: ports, packet rules, table, registers, budgets, floorplan, clocks and power |
| [doc/interface.rst](doc/interface.rst) | What is seen at the ports and registers, including every race on one resource |
| [doc/design_review.rst](doc/design_review.rst) | Review findings and the test or run that covers each |
| [doc/protocol_models.rst](doc/protocol_models.rst) | The Murphi models of the register port and of cuckoo moves |
| [doc/implementation.rst](doc/implementation.rst) | Floorplan, pins, grid, scan, clock and flow settings |
| [runs/README.rst](runs/README.rst) | The table of runs and their records |

## Open items

Every miss stands in `signoff/pending` with its figure. The main ones are:

- Pipe (run 032): signed off. The VDD drop's margin is 0.2 mV, and the
  own clock slew check has not been run again on this layout.
- Top (run 033, checks run alone): setup misses by 3.2 ps and hold by 4.6 ps on stream inputs into the pipes, whose clock pins are set back for setup, so that the stream inputs' window is short on both sides; 8 pins break the slew limit (worst 0.331 ns against 0.32 ns). The static drop on the new grid passes (1.05% and 1.06% against 1.8%, sign-off's IR check alone on run 034). Run 034, with five repair rounds and a 10 ps hold margin, missed setup by 4.0 ps on 130 stream inputs and hold by 4.6 ps, no better, and its settings were not kept. The whole run of run 029 also failed the crossing check, since listed and passing in a run of that check alone.
- Flat timing across both levels misses setup by 35.9 ps at the transmit
  outputs and hold by 3.8 ps. The top's own IR estimate, with a flat
  activity, is 8.4% at 1.25 times peak, against 3%.
- The whole runs' gate-level checks failed on testbench faults (SRAM fault
  names in flattened netlists, a reg_ack check before the register reset had
  acted). Mended, the gate-level check passes 24 of 24 at both levels in runs
  of that check alone; the whole runs have not been repeated.
- The register file and bank views are run-time copies whose supply stripes
  start 0.1 um from the signal pins, where the kit's views put them 24 nm
  away, within the M4 end-of-line rule (record of run 009). The macros have
  no GDS, so no check compares the wires with the kit's views.
- Synthesis was meant to leave out all seven- and eight-input cells, but two
  of the patterns matched no cell (now dropped from the list), and the pipe holds 6,664 `AO33x`/`OA33x`
  cells (record of run 009).
- Mutants left alive, with no better test yet: at the pipe, a stuck reset
  of a lane's stage valid bits, which empty within ten cycles and cannot be
  seen under the specification's minimum reset of 40 ns; at the top (run
  029), a lane's `stage_valid[4]` stuck at 1 in its key write, and an
  inverted clock at one of the result slots' clock gates. The transmit
  restart check allows up to three idle cycles after a long stall, as the
  interface notes now state.
- Cells are above the plan: 82,502 in the pipe against 70,000 and 44,183 in
  the top's own logic against 35,000; these were estimates that did not hold.

The equivalence step compares each placed netlist with its RTL with scan held
off; the scan path and the crossings at the top are not compared by it, and
the routed and final netlists were proved only by sign-off's own check.

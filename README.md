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

*The final pipe (run 043, left): payload register files in two rows of four
at the south, record register files at the north-east, stream pins on the
west edge. The final top (run 044, right): four pipes at the corners, the
eight table banks in two columns on the spine, the table logic between the
bank pairs.*

**Status: pipe and top signed off.** Both levels reach GDS, and the whole
sign-off run of each ends in SIGNOFF PASS: the pipe of run 043
([runs/signoff/tte_pipe_run043_whole.txt](runs/signoff/tte_pipe_run043_whole.txt))
and the top of run 044 around four copies of it
([runs/signoff/tte_top_run044_whole.txt](runs/signoff/tte_top_run044_whole.txt)).
The project's own checks pass on the same layouts: flat timing, scan, reset
and BIST simulations of the final netlists, clock-tree slew, SLVT share,
utilization, channels and IR drop from the peak workload's activity. The
RTL is frozen at commit `fe10153` (specification, section 1). Since run 040
the nets between clock-tree cells are mended for slew, late port registers
of the top move one tree level up, and SLVT cells of the top with setup
slack to spare go to LVT behind the routed repair (record of run 041).
`signoff/pending` is empty; the mutants left alive and the other open
points are listed under Open items.

## Targets and results

The table gives each target of the specification against the measured
figure, with the run that made it. SRAM figures rest on the fakeram views and
are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, slow corner, pipe | 678 ps | setup +18.6 ps; hold +9.0 ps at the fast corner; port skew within its bar | sign-off, run 043 (SIGNOFF PASS) |
| Clock, slow corner, top | 678 ps | setup +10.0 ps with the pipes by their views; hold +4.2 ps at the fast corner; port skew within its bar; the pipes' minimum period met | sign-off, run 044 (SIGNOFF PASS) |
| Clock, flat across both levels | 678 ps | setup +4.0 ps, hold +7.4 ps, in every mode | `make flat_timing`, run 044 |
| Clock-tree slew, typical corner | 60 ps at every tree pin | pipe 45.1 ps, top 39.7 ps | `make clock_slew`, runs 043 and 044 |
| Line rate, four ports, 128-byte tunneled frames | 100% or more | 108.38% | testbench `line_rate` run |
| Line rate, one pipe, 70-byte frames (three lanes) | 100% or more | 113.76% | testbench `line_rate` run |
| Lookup latency without contention | 11 cycles at most | 10 cycles | top unit testbench, run 004 |
| Starting utilization of the pipe | 66% | 65.7% at the floorplan | `make check_layout`, run 043 |
| Plain top channels | 8 um at most | widest 7.97 um | `make check_layout`, run 044 |
| SLVT share | 32% at most | pipe 10.4%, top 8.5%, all 10.1% | `make check_layout`, runs 043 and 044 |
| Static IR drop at peak | 0.6% in the pipe, 1.8% at the top | pipe 0.51% (VDD), 0.46% (VSS); top 0.92% (VDD), 0.87% (VSS) | sign-off, runs 043 and 044 |
| Static IR drop at 1.25 times peak, pipes in place | 3% per rail | 1.54% (VDD), 1.34% (VSS), pipe and top drops added, from 1,000 cycles of the peak workload | `make ir_drop`, run 044 |
| Power at the peak workload | -- | pipe 49.5 mW with the memories at the requirements' figures; top 262.8 mW with its four pipes | sign-off, runs 043 and 044 |
| Cells, pipe at `NUM_LANES` = 3 | 70,000 planned | 82,502 synthesized (estimate 18% over) | sign-off size, run 026 |
| Cells, top's own logic | 35,000 planned | 44,183 synthesized (estimate 26% over) | sign-off size, run 029 |
| Coverage, lines and branches | 90% | 99.5% and 98.2% | sign-off coverage, run 043 |
| Mutants caught, all and control | 85% and 70% | pipe 100% and 95%, top 93.3% and 95% | sign-off mutants, runs 043 and 044 |
| BIST on every macro in simulation | all 48 pass | all pass on the final netlists of both levels, and planted faults are named by their result registers | `make bist_sim`, run 044 |
| Scan shift and capture | every chain | 8 pipe chains and 36 at the top pass on the final netlists | `make scan_sim`, run 044 |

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
| `make ci` | The test command: function checks, mutants and coverage, the pipe to its final layout and the top through detailed routing, the floorplan checks, placed and routed slack and router violations, early sign-off of both placed levels, equivalence of each routed netlist with its RTL, the pipe's netlist simulations and the layout checks |
| `make signoff` | Both levels from the sources to GDS, a whole `signoff run` of the pipe and then of the top, and the project's own checks |
| `make final` | Both levels to GDS (`build/LEVEL/final.def`, `final.gds`) |
| `make place` | Synthesis, floorplan and placement of both levels; the top first needs the pipe's final views |
| `make check` | The placed layouts and flow settings against the floorplan and scan plan |
| `make own_checks` | Scan shift with capture, reset and BIST simulations of the layout netlists, utilization, channels, SLVT share, clock-tree slew, flat timing and IR drop from the peak workload's activity (`make power_sim`), each with a known-bad case |
| `make early` | `signoff run --early` on both placed levels |
| `make model` | The two Murphi protocol models (needs the `rumur` package) |
| `make test` | The testbench under sign-off's bench check |

Continuous integration (`.ci/run`, which runs `make ci` at eight threads)
took 29.3 minutes on this machine from a fresh clone with an empty home
folder, on the settings of run 044.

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

`signoff/pending` is empty: every check of sign-off and every own check
passes on the pipe of run 043 and the top of run 044. These points stay
open:

- The own IR check takes its power from 1,000 cycles of the workload's
  steady window on zero-delay netlists, 336 mW for the top with its pipes
  against sign-off's 262.8 mW over the whole workload run. Glitch power is
  left out by both, and one pipe stands for all four.
- The top's routed hold by the flow's own extraction, which continuous
  integration judges, is only +0.3 ps on run 044 (sign-off reads +4.2 ps),
  so a small change at the top can take it below zero there.
- The register file and bank views are run-time copies whose supply stripes
  start 0.1 um from the signal pins, where the kit's views put them 24 nm
  away, within the M4 end-of-line rule (record of run 009). The macros have
  no GDS, so no check compares the wires with the kit's views.
- Synthesis was meant to leave out all seven- and eight-input cells, but two
  of the patterns matched no cell (now dropped from the list), and the pipe holds 6,664 `AO33x`/`OA33x`
  cells (record of run 009).
- Mutants left alive, with the reason why no test catches them. At the pipe, a lane's stage
  valid bits without reset: they empty within ten core cycles once `accept`
  falls, and the specification's shortest reset is 8 `reg_clk` cycles (about
  59 core cycles). At the top, a lane's `stage_valid[4]` stuck at 1 in its
  key write, where `stage_long[4]` already implies it from any start state;
  an inverted clock at one result slot's point gate, whose register then
  takes the same value half a cycle early, while no packet reads that point
  in the cycle it is written; and, in the control draw, a lane's
  `stage3_complete` never loaded, which fails 11 of 12 testbench runs from a
  zero start but is simulated by sign-off from an all-ones start, where only
  packets that are never looked up change.
- The transmit restart check allows up to three idle cycles after a long
  stall, as the interface notes state.
- Cells are above the plan: 82,502 in the pipe against 70,000 and 44,183 in
  the top's own logic against 35,000; these were estimates that did not hold.

The equivalence step compares each routed netlist with its RTL with scan
held off; the scan path and the crossings at the top are not compared by it,
and the final netlists were proved only by sign-off's own check.

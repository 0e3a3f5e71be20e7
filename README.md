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

<img src="doc/images/tte_top_final.png" width="300" alt="Final tte_top layout">

*The final top (run 050): four pipes at the corners, the eight table banks
in two columns on the spine, the table logic between the bank pairs.*

**Status: release 1.1, both levels signed off from a clean checkout.** One
`make signoff` from a clean checkout of commit `44e2fc6` (run 050) built
both levels from the sources to GDS, wrote the hand-off views, and ended in
SIGNOFF PASS at the pipe
([runs/signoff/tte_pipe_run050_whole.txt](runs/signoff/tte_pipe_run050_whole.txt))
and at the top around four copies of it
([runs/signoff/tte_top_run050_whole.txt](runs/signoff/tte_top_run050_whole.txt)),
and every own check of the project passed on the same layouts.
The release runs (`signoff run --release`) on the same build also ended in
SIGNOFF PASS at both levels, with every figure within 2% of the record.
Layout and sign-off read the kit's memory views unchanged. The RTL is
frozen at commit `fe10153` (specification, section 1).

## Targets and results

The table gives each target of the specification against the figure of the
release run, run 050, built from a clean checkout of commit `44e2fc6`. SRAM
timing and power rest on the kit's fakeram and fakeregfile views and the
specification's macro figures, so every figure that involves them is an
estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, slow corner, pipe | 678 ps | setup +13.8 ps; hold +8.1 ps at the fast corner; port registers within 21.0 ps of the mean (bar 33.9 ps) | sign-off, run 050 (SIGNOFF PASS) |
| Clock, slow corner, top | 678 ps | setup +7.4 ps with the pipes by their views; hold +3.6 ps at the fast corner; port registers within 25.9 ps of the mean; the pipes' minimum period met | sign-off, run 050 (SIGNOFF PASS) |
| Clock, flat across both levels | 678 ps | setup +1.4 ps (the top's `mbist_done` output, against the mean clock arrival of the whole design), hold +4.3 ps, in every mode | `make flat_timing`, run 050 |
| Clock-tree slew, typical corner | 60 ps at every tree pin | pipe 45.4 ps, top 41.1 ps; at the slow corner 56.3 and 57.7 ps, at the fast one 41.5 and 32.8 ps, the same in each mode | `make clock_slew`, run 050 |
| Line rate, four ports, 128-byte tunneled frames | 100% or more | 108.38% | testbench `line_rate` run, sign-off bench of run 050 |
| Line rate, one pipe, 70-byte frames (three lanes) | 100% or more | 113.76% | testbench `line_rate` run, sign-off bench of run 050 |
| Lookup latency without contention | 11 cycles at most | 10 cycles (every one of 30,699 lookups without contention in the 12 testbench runs, all four pipes) | lane checks (`make lane_checks`), on the current RTL |
| Starting utilization of the pipe | 66% | 65.7% at the floorplan | `make check_layout`, run 050 |
| Pipe outline | 27,500 um2 at most | 27,419 um2 (131.544 x 208.44 um) | sign-off goals, run 050 |
| Top outline | 169,000 um2 at most | 168,622 um2 (383.616 x 439.56 um) | sign-off goals, run 050 |
| Plain top channels | 8 um at most | widest 7.97 um | `make check_layout`, run 050 |
| SLVT share | 32% at most | pipe 8.9%, top 4.4%, all 8.2% | `make check_layout`, run 050 |
| Static IR drop at peak | 0.6% in the pipe, 1.8% at the top | pipe 0.49% (VDD), 0.50% (VSS); top 0.81% (VDD), 0.84% (VSS) | sign-off, run 050 |
| Static IR drop at 1.25 times peak, pipes in place | 3% per rail | 1.42% (VDD), 1.39% (VSS), pipe and top drops added, from 1,000 cycles of the peak workload (own power 335.8 mW) | `make ir_drop`, run 050 |
| Power at the peak workload | -- | pipe 49.6 mW with the memories at the specification's figures; top 263.1 mW with its four pipes (estimates) | sign-off, run 050 |
| Cells, pipe at `NUM_LANES` = 3 | 70,000 planned | 82,502 synthesized (estimate 18% over) | sign-off size, run 050 |
| Cells, top's own logic | 35,000 planned | 44,183 synthesized (estimate 26% over) | sign-off size, run 050 |
| Coverage, lines and branches | 90% | pipe 99.5% and 98.2%, top 99.6% and 98.5% | sign-off coverage, run 050 |
| Mutants caught, all and control | 85% and 70% | pipe 100% and 95%, top 93.3% and 95% | sign-off mutants, run 050 |
| BIST on every macro in simulation | all 48 pass | all pass on the final netlists of both levels, and planted faults are named by their result registers | `make bist_sim`, run 050 |
| Scan shift and capture | every chain | 8 pipe chains and 36 at the top pass shift, load, capture and unload on the final netlists | `make scan_sim`, run 050 |

`NUM_LANES` is 3, the smallest setting, because one lane came to about 10,600
cells and three lanes bring the pipe nearest the planned 70,000 (run 001).
The pipe is still above the plan at that setting.

## Release 1.1

Release 1.1 is commit `44e2fc6`. Its layouts are those of run 050, built
from a clean checkout by `make signoff NUM_CORES=8` in 94 minutes. The main
build gave the same final DEFs at that thread count. The sign-off figures
that the release runs compare with are in `runs/signoff.csv`, added by
commit `67d0525`. Between the two commits only the report excerpts and the
way two hand-off reports print their paths changed.

The release runs (`signoff run --release`, which also compares every main
figure with `runs/signoff.csv`) ended in SIGNOFF PASS at the top, 31 checks
([runs/signoff/tte_top_run050_release.txt](runs/signoff/tte_top_run050_release.txt)),
and at the pipe, 30 checks
([runs/signoff/tte_pipe_run050_release.txt](runs/signoff/tte_pipe_run050_release.txt)),
on the clean-checkout build of run 050.
Nothing is open at sign-off: `signoff/pending` is empty.

Release 1.1 differs from release 1.0 (commit `bca9239`, run 049) at the top
only. The routed repair now mends hold only at ends under its margin, and
the margin is 8 ps (record of run 050). The top lost 7,794 cells and 6% of
its cell area, its hold buffers went from 11,161 to 3,484 and its SLVT share
from 10.3% to 4.4%. Sign-off's hold rose from +3.1 to +3.6 ps and flat hold
from +2.5 to +4.3 ps, while setup fell from +10.2 to +7.4 ps at sign-off
and from +6.4 to +1.4 ps by flat timing. The pipe's layout is unchanged.

Closed in releases 1.0 and 1.1:

- Outline goals on the die area of both levels are met (27,419 and 168,622
  um2).
- Layout and sign-off read the kit's register file and bank views unchanged.
  The pipe's register file pins beside a supply bar are reached along M4
  only, and both levels route with no violation (record of run 045).
- The flow's routed report reads the level's own constraints, and the top's
  routed hold is repaired to 8 ps by the flow's extraction, with the margin
  derived in the implementation notes (section 5.2).
- Early port registers get clock buffers of their own, which cleared the
  pipe's port skew miss of the first clean-checkout run (record of run 048).
- Clock-tree slew is reported at all three corners in each mode, against the
  specification's limit of 60 ps at the typical corner (section 2.1).
- The hand-off views, pin order and integration notes
  ([doc/integration.rst](doc/integration.rst)).
- Every surviving mutant has an assertion that shows why it cannot be seen
  (Open items).

The hand-off views are built by `make handoff` from the final layouts into
`build/handoff/tte_pipe/` and `build/handoff/tte_top/`: routed database,
DEF, GDS, netlists with and without supply pins, SPEF at SS, TT and FF, LEF,
Liberty at the slow, typical and fast corners, one SDC for each mode, pin
order, and reports of timing, power and IR, area, DRC and LVS and scan
chains. The small ones are committed under [handoff/](handoff), and
[handoff/MANIFEST.csv](handoff/MANIFEST.csv) lists the large ones with their
size and SHA-256. SRAM timing and power come from the kit's fakeram and
fakeregfile views and the specification's macro figures, and are estimates.
The macros have no GDS, so DRC and LVS take them as their LEF pins. Open
items are listed below.

## Building

The tools the project needs are the installed `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, KLayout,
Verilator, Python 3, and the synthesis, layout, simulation and equivalence
tools listed in [tools/README.rst](tools/README.rst) with their versions and
the steps they run. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks, mutants and coverage, the pipe to its final layout and the top through detailed routing, the floorplan checks, placed and routed slack and router violations, early sign-off of both placed levels, equivalence of each routed netlist with its RTL, the pipe's netlist simulations, the layout checks and the pin-order check's known-bad case |
| `make signoff` | Both levels from the sources to GDS, the hand-off views, a whole `signoff run` of the pipe and then of the top, and the project's own checks; `SIGNOFF_ARGS=--record` or `--release` is passed to the sign-off runs |
| `make handoff` | The hand-off views of both levels from their final layouts, into `build/handoff/` (doc/integration.rst, section 2); `make handoff_commit` copies the small ones into `handoff/` |
| `make final` | Both levels to GDS (`build/LEVEL/final.def`, `final.gds`) |
| `make place` | Synthesis, floorplan and placement of both levels; the top first needs the pipe's final views |
| `make check` | The placed layouts and flow settings against the floorplan and scan plan |
| `make own_checks` | Scan shift with capture, reset and BIST simulations of the layout netlists, utilization, channels, SLVT share, clock-tree slew, flat timing, IR drop from the peak workload's activity (`make power_sim`), the pin order and the lane assertions, each with a known-bad case |
| `make early` | `signoff run --early` on both placed levels |
| `make model` | The two Murphi protocol models (needs the `rumur` package) |
| `make test` | The testbench under sign-off's bench check |

Continuous integration (`.ci/run`, which runs `make ci` at eight threads)
passed on commit `f9e2f2d` of release 1.1 from a fresh clone with an empty
home folder in 30.7 minutes, alone on the machine. It routes the top to
+7.5 ps of setup and +8.0 ps of hold by the flow's extraction, with no
router violation.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | Specification: ports, packet rules, table, registers, budgets, floorplan, clocks and power |
| [doc/interface.rst](doc/interface.rst) | What is seen at the ports and registers, including every race on one resource |
| [doc/integration.rst](doc/integration.rst) | Integration notes: views, clocks and resets, modes, port budgets, power, layers and pins, scan and BIST, and what was not checked |
| [doc/design_review.rst](doc/design_review.rst) | Review findings and the test or run that covers each |
| [doc/protocol_models.rst](doc/protocol_models.rst) | The Murphi models of the register port and of cuckoo moves |
| [doc/implementation.rst](doc/implementation.rst) | Floorplan, pins, grid, scan, clock and flow settings |
| [runs/README.rst](runs/README.rst) | The table of runs and their records |
| [handoff/](handoff) | The committed hand-off views, generated by `make handoff_commit` |

## Open items

`signoff/pending` is empty. These points stay open:

- Four mutants are left alive, each with a test that tried to catch it and
  an assertion, run in every testbench run, that shows why none can from
  sign-off's start state. At the pipe, a lane's stage valid bits without
  reset (control draw) empty within ten core cycles once `accept` falls,
  while the specification's shortest reset is about 59 core cycles
  (`lane_stages_empty_at_release`). At the top, a lane's `stage_valid[4]`
  stuck at 1 in its key write is redundant, since `stage_long[4]` implies
  it in every cycle (`lane_long_implies_valid`). An inverted clock at one
  result slot's point gate takes the same value half a cycle early, and
  `test=formats` reads points in the cycle in which they are written (160
  times at the inner pseudo-header sum alone), but only frames of one or
  two blocks can do so, and their sums are discarded
  (`point_read_in_write_cycle_unused`). In the control draw, a lane's
  `stage3_complete` never loaded fails 11 of 12 testbench runs from a zero
  start, but sign-off simulates it from an all-ones start, and every tunnel
  result has its key written with the flag high
  (`tunnel_key_written_complete`); incomplete packets, whose key it changes,
  take no lookup. The assertions are in `tb/tte_lane_checks.sv`.
  That a key without a lookup goes no further than the lookup unit's key
  register is read from the RTL and not asserted.
- The lane assertions run in a Verilator build of their own
  (`make lane_checks`), because sign-off's bench check refuses a `bind`.
  Reads of a point in its write cycle occur only in `test=formats`, in
  lanes 0 to 2 of each pipe, and never at the outer L4 prefix, so
  `point_read_in_write_cycle_unused` is exercised there alone. It takes
  point writes from the write enables and ignores `scan_en`, which the
  testbench holds low. The known-bad case of `tunnel_key_written_complete`
  relies on the random start of seed 5 leaving the flag low in at least one
  lane; if it did not, the case would report a failure, not a pass.
- The own IR check takes its power from 1,000 cycles of the workload's
  steady window on zero-delay netlists, against sign-off's power over the
  whole workload run. Glitch power is left out by both, and one pipe stands
  for all four.
- The hold repairs before detailed routing still pad ends that already
  meet their margin: the clock tree step's at both levels (1,345 buffers at
  the top and 1,656 in the pipe) and the pipe's on global routes (840). At
  the top the tree step's buffers reach 30 ps only on paths that the routed
  repair used to pad (record of run 050); in the pipe they were not
  examined.
- Hold read through the pipe's views lies above flat timing on the stream
  inputs (5.2 ps on run 049), so the top's hold margin covers it by
  measurement, not by a corrected view.
- The hand-off Liberty of the top leaves out constraints with `-to` or
  `-through`, as the timing model writer warns, so it can be pessimistic.
  The hand-off SDC's minimum delays are lowered so that no port reads more
  hold slack from it at the fast corner than the project's constraints give
  (checked by `make handoff`); setup at the fast corner can still read up to
  18 ps more on ports with 148 ps in hand, and OpenSTA reads the pipe's
  inputs up to 1.1 ps more setup slack at the slow corner than the layout
  tool does, because it picks another reference register. The hand-off timing report is the layout tool's, and
  sign-off's figures are the binding ones. The pin check does not judge
  that `core_clk` sits at the middle of the south edge.
- Synthesis was meant to leave out all seven- and eight-input cells, but two
  of the patterns matched no cell (now dropped from the list), and the pipe
  holds `AO33x`/`OA33x` cells (record of run 009).
- The transmit restart check allows up to three idle cycles after a long
  stall, as the interface notes state.
- Cells are above the plan: 82,502 in the pipe against 70,000 and 44,183 in
  the top's own logic against 35,000; these were estimates that did not hold.

The equivalence step compares each routed netlist with its RTL with scan
held off; the scan path and the crossings at the top are not compared by it,
and the final netlists were proved only by sign-off's own check.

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

*The final top (run 053): four pipes at the corners, the eight table banks
in two columns on the spine, the table logic between the bank pairs.*

**Status: release 1.2 candidate, both levels signed off; release runs not
yet made.** One `make signoff` from a clean checkout of commit `f46c5cc`
(run 053) built both levels from the sources to GDS with clock gates on
the registers that release 1.1 held by enables, and ended in SIGNOFF PASS
at the pipe
([runs/signoff/tte_pipe_run053_whole.txt](runs/signoff/tte_pipe_run053_whole.txt)).
The top's run stopped in its IR check only, on two bump feed points that
the smaller outline had left off the straps; with the points written again
(commit `f2dc708`) a whole sign-off run of the top on the same build ended
in SIGNOFF PASS
([runs/signoff/tte_top_run053_whole.txt](runs/signoff/tte_top_run053_whole.txt)).
Every own check of the project passed on these layouts. The release runs
(`signoff run --release`) and the further DRC seeds of release 1.2 are not
made yet, and five targets of release 1.2 are open (`signoff/pending`).
Release 1.1 (commit `44e2fc6`) stays buildable from its commit. The RTL is
frozen at commit `fe10153` (specification, section 1), and the RTL of
release 1.2 is proved equal to that of release 1.1 (commit `b2d3807`), its
clock gates taken as enables, by `make equiv_rtl`.

## Targets and results

The table gives each target of the specification, and the power and area
targets of release 1.2, against the figures of run 053, built from a clean
checkout of commit `f46c5cc` (the top's sign-off run at commit `df41e4b`,
on the same build). SRAM timing and power rest on the kit's fakeram and
fakeregfile views and the specification's macro figures, so every figure
that involves them is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, slow corner, pipe | 678 ps | setup +10.8 ps; hold +5.8 ps at the fast corner; port registers within 22.9 ps of the mean (bar 33.9 ps) | sign-off, run 053 (SIGNOFF PASS) |
| Clock, slow corner, top | 678 ps | setup +4.9 ps with the pipes by their views; hold +4.8 ps at the fast corner; port registers within 9.4 ps of the mean in func and mbist (bar 33.9 ps) and 48.5 ps in shift (bar 500 ps); the pipes' minimum period met | sign-off, run 053 (SIGNOFF PASS) |
| Clock, flat across both levels | 678 ps | setup +4.2 ps, hold +3.1 ps, in every mode | `make flat_timing`, run 053 |
| Clock-tree slew, typical corner | 60 ps at every tree pin | pipe 43.2 ps, top 40.3 ps; at the slow corner 58.8 and 50.8 ps, at the fast one 37.7 and 36.0 ps, the same in each mode | `make clock_slew`, run 053 |
| Line rate, four ports, 128-byte tunneled frames | 100% or more | 108.38% | testbench `line_rate` run, sign-off bench of run 053 |
| Line rate, one pipe, 70-byte frames (three lanes) | 100% or more | 113.76% | testbench `line_rate` run, sign-off bench of run 053 |
| Lookup latency without contention | 11 cycles at most | 10 cycles (every one of 30,699 lookups without contention in the 12 testbench runs, all four pipes) | lane checks (`make lane_checks`), run 053 |
| Starting utilization of the pipe | 66% | 65.5% at the floorplan | `make check_layout`, run 053 |
| Pipe outline | 27,500 um2 at most | 26,712 um2 (129.492 x 206.28 um) | sign-off goals, run 053 |
| Top outline | 169,000 um2 at most | 165,180 um2 (379.512 x 435.24 um) | sign-off goals, run 053 |
| Plain top channels | 8 um at most | widest 7.97 um | `make check_layout`, run 053 |
| SLVT share | 32% at most | pipe 8.2%, top 8.6%, all 8.2% | `make check_layout`, run 053 |
| Static IR drop at peak | 0.6% in the pipe, 1.8% at the top | pipe 0.57%; top 1.05% (VDD), 0.66% (VSS) | sign-off, run 053 |
| Static IR drop at 1.25 times peak, pipes in place | 3% per rail | 1.89% (VDD), 1.17% (VSS), pipe and top drops added, from 1,000 cycles of the peak workload (own power 304.8 mW) | `make ir_drop`, run 053 |
| Standard-cell power at the peak workload (release 1.2) | pipe 24.9 mW, top's own 15.0 mW at most | pipe 18.58 mW (27.55 in release 1.1); top 15.23 mW (16.59), **missed** | sign-off power, `make power_breakdown`, run 053 |
| Power of the whole block at the peak workload (release 1.2) | 250 mW at most | 225.9 mW with the memories at the specification's figures (263.1 in release 1.1, estimates) | sign-off power, run 053 |
| Standard-cell area (release 1.2) | pipe 14,684 um2, top 9,397 um2 at most | pipe 15,094.7 um2 (15,456.5), top 10,003.5 um2 (9,891.6), **missed** | sign-off placement, run 053 |
| Cells, pipe at `NUM_LANES` = 3 | 70,000 planned | 77,759 synthesized (estimate 11% over) | sign-off size, run 053 |
| Cells, top's own logic | 35,000 planned | 43,914 synthesized (estimate 25% over) | sign-off size, run 053 |
| Coverage, lines and branches | 90% | pipe 99.5% and 98.1%, top 99.6% and 98.2% | sign-off coverage, run 053 |
| Mutants caught, all and control | 85% and 70% | pipe 96.7% and 95%, top 93.3% and 95% | sign-off mutants, run 053 |
| BIST on every macro in simulation | all 48 pass | all pass on the final netlists of both levels, and planted faults are named by their result registers | `make bist_sim`, run 053 |
| Scan shift and capture | every chain | 8 pipe chains and 36 at the top pass shift, load, capture and unload on the final netlists | `make scan_sim`, run 053 |

`NUM_LANES` is 3, the smallest setting, because one lane came to about 10,600
cells and three lanes bring the pipe nearest the planned 70,000 (run 001).
The pipe is still above the plan at that setting.

## Release 1.2

Release 1.2 recovers power at both levels. Registers that release 1.1 held
by enables, clocked every cycle through a feedback multiplexer, now load on
gated clocks: 13 new gates in the pipe (its stream registers in the strip,
egress, buffer, checksum, beat sum, dispatch and lookup) and 32 at the top
(its statistics counters, the insert engine's sequence, BIST and the table
clear). The RTL is proved equal to that of release 1.1 with the gates taken
as enables (`make equiv_rtl`), and the locked testbench passes unchanged.
Before routing, the pipe mends hold only at ends under the routed margin,
and cells with setup slack to spare step to a slower Vt at both levels
(records of runs 051 to 053). The outlines follow the smaller netlists.

Release 1.2 is not yet complete: its release runs and the further DRC
seeds are to be made, and five of its targets are open
(`signoff/pending`). The table compares it with release 1.1. Power is
sign-off's at the peak workload, and area is the standard cells'.

| Figure | Pipe, 1.1 (run 050) | Pipe, 1.2 (run 053) | Top, 1.1 (run 050) | Top, 1.2 (run 053) |
|---|---|---|---|---|
| Standard-cell power | 27.55 mW | 18.58 mW | 16.59 mW | 15.23 mW |
| Power with the memories | 49.6 mW | 40.7 mW | 263.1 mW (whole block) | 225.9 mW (whole block) |
| Standard-cell area | 15,456.5 um2 | 15,094.7 um2 | 9,891.6 um2 | 10,003.5 um2 |
| Cells | 93,371 | 90,249 | 64,641 | 62,386 |
| Hold buffers | 2,493 | 4,027 | 3,484 | 2,201 |
| Flops behind a clock gate | 15,301 (70.3%) | 19,681 (90.5%) | 10,994 (79.0%) | 12,003 (86.2%) |
| Setup at sign-off | +13.8 ps | +10.8 ps | +7.4 ps | +4.9 ps |
| Hold at sign-off | +8.1 ps | +5.8 ps | +3.6 ps | +4.8 ps |
| Routed hold by the flow | +8.6 ps | +8.1 ps | +8.0 ps | +7.7 ps |
| Outline | 131.544 x 208.44 um | 129.492 x 206.28 um | 383.616 x 439.56 um | 379.512 x 435.24 um |

The pipe's standard-cell power fell by a third, and the whole block meets
its power target. The area targets were missed at both levels: flops are
half of each level's area, the gates remove only their enable multiplexers,
and the gated clock tree put 1,534 more hold buffers before the pipe's
ingress registers. At the top, timing repair behind the tree upsized flops
and buffers on the clock-gated pipes' views, which also left the top's own
power 0.23 mW above its target and its routed hold at 7.7 ps against the
flow's margin of 8 ps (record of run 053).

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
passed on commit `3462095` of release 1.2 from a fresh clone with an empty
home folder in 41.8 minutes, while a whole `make signoff` ran beside it on
the machine; alone, release 1.1's took 30.7 minutes (commit `f9e2f2d`).
It routes the top to +5.7 ps of setup and +7.7 ps of hold by the flow's
extraction, with no router violation.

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

`signoff/pending` lists the open targets of release 1.2, each with its
figure and what limits it: the standard-cell area of both levels, the top's
own standard-cell power, the top's routed hold margin of 8 ps by the flow's
extraction, and the further DRC seeds. These points also stay open:

- Mutants left alive by sign-off's draw on release 1.1, each with a test
  that tried to catch it and an assertion, run in every testbench run, that
  shows why none can from sign-off's start state (the draw of run 053 is in
  the record of run 053). At the pipe, a lane's stage valid bits without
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
- Before detailed routing the pipe mends hold only at ends under the routed
  margin, and its repair on global routes mends slew and setup only (record
  of run 052). The top's clock tree stage still pads the ends that it mends
  past its margin of -10 ps, because mending them only to the margin left
  more ends to the routed repair and more hold buffers in all (3,856 and
  5,453 against 3,484, runs 052c and 052d).
- The clock gates put the pipe's ingress registers about 43 ps after the
  mean clock arrival at the fast corner, and the pipe's hold buffers rose
  from 2,493 to 4,027, 3,242 of them before the ingress registers (record of
  run 053). The tree builder balances the gated branches coarsely; no
  script of the project corrects that yet.
- The latency check matches responses to requests in order in each pipe, so
  a response out of order is left to the testbench's own checks. Few
  lookups are without contention in some runs (one in `test=credits`, all
  in pipe 0 in `test=line_rate`), and the known-bad case runs
  `test=formats` only.
- Sign-off's mutant 14 (a last-beat flag of the pipe's buffer also written
  one entry early) survives its draw, because the buffer holds 127 beats at
  such a write in few cycles of the testbench; `tb/tte_buffer_checks.sv`
  catches it in every lane-checks run.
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
- Cells are above the plan: 77,759 in the pipe against 70,000 and 43,914
  in the top's own logic against 35,000 (run 053); these were estimates
  that did not hold.
- `make equiv_rtl` takes the RTL of release 1.1 from the repository's
  history (`git archive b2d3807`), so a shallow clone cannot run it. Its
  proofs pair registers freely (mode replace) and hold scan off.

The equivalence step compares each routed netlist with its RTL with scan
held off; the scan path and the crossings at the top are not compared by it,
and the final netlists were proved only by sign-off's own check.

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

*The final top (run 055): four pipes at the corners, the eight table banks
in two columns on the spine, the table logic between the bank pairs.*

**Status: release 1.2 candidate, both levels signed off; release runs not
yet made.** One `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` at commit
`e306fe8` (run 055) ended in SIGNOFF PASS at the pipe
([runs/signoff/tte_pipe_run055_whole.txt](runs/signoff/tte_pipe_run055_whole.txt))
and at the top
([runs/signoff/tte_top_run055_whole.txt](runs/signoff/tte_top_run055_whole.txt)),
and every own check of the project passed on its layouts. A build of the
later commit `7022da2`, whose routed scripts extract through one shared
procedure, gave equal final layouts, netlists and parasitics.
Sign-off's drc check passed alone at ten further seeds on the pipe and at six of ten on the top; the other four top seeds were not run (record of run 055). The release runs (`signoff run --release`) are not made yet,
and three targets of release 1.2 are open (`signoff/pending`). Release 1.1 (commit `44e2fc6`) stays buildable from its
commit. The RTL of release 1.2 is proved equal to that of release 1.1
(commit `b2d3807`) with the two reset fixes of commit `29e1901` applied to
it and its clock gates taken as enables, by `make equiv_rtl`.

## Routed hold ECO (run 055)

The top's routed stage ends with an ECO on the full extraction: each end
under the hold margin of 8 ps plus 0.5 ps takes one SLVT buffer where setup
through it has 50 ps, and only the split nets are routed again. It buffered
90 ends, and the top routes to +8.17 ps of hold by the flow's extraction,
against 7.96 ps in run 054. The pipe takes no ECO and keeps the layout of
run 054 (implementation notes, section 5.2; record of run 055).

## Reset rules and stream budgets (run 054)

After a core reset, an insert, delete or search runs only once `KEY0` to
`KEY5`, and `ACTION` for an insert, have been written again. Until then a
`COMMAND` write of one of them is rejected with outcome 3 and leaves the
table alone (specification, sections 2.2 and 9.5; interfaces, section 6.2).
A read entry of an empty stash entry returns zeros, after power-up and after
a core reset. The testbench checks both (`test=handshake` and `test=resets`,
or `test=command_reset` and `test=stash_reset` alone).

The pipe's stream budgets are the specification's derivation with its clock
allowance, 365 ps on `rx_*` and `rx_tready` and 330 ps on `tx_*` and
`tx_tready` (specification, section 4.1), and the pipe meets them at
sign-off. Before the routed repair, the flow mends clock nets that the router
led round a crowded area, as the tree stage does, and moves port registers
that the routed tree left more than 25 ps late one tree level up (record of
run 054).

## Targets and results

The table gives each target of the specification, and the power and area
targets of release 1.2, against the figures of run 055, one
`make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` at commit `e306fe8`. SRAM
timing and power rest on the kit's fakeram and fakeregfile views and the
specification's macro figures, so every figure that involves them is an
estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, slow corner, pipe | 678 ps | setup +18.6 ps; hold +7.5 ps at the fast corner; port registers within 23.1 ps of the mean (bar 33.9 ps) | sign-off, run 055 (SIGNOFF PASS) |
| Pipe stream budgets | 365 ps on `rx_*` and `rx_tready`, 330 ps on `tx_*` and `tx_tready` (specification, section 4.1) | met: setup +37.3 ps on `rx_*`, +47.3 ps on `tx_tready`, +73.8 ps on `tx_*`, +73.2 ps on `rx_tready` | sign-off slack; flow's extraction for the figures, run 055 |
| Clock, slow corner, top | 678 ps | setup +11.2 ps with the pipes by their views; hold +3.6 ps at the fast corner; port registers within 8.0 ps of the mean in func and mbist (bar 33.9 ps) and 65.0 ps in shift (bar 500 ps); the pipes' minimum period met | sign-off, run 055 (SIGNOFF PASS) |
| Clock, flat across both levels | 678 ps | setup +9.4 ps, hold +8.0 ps, in every mode | `make flat_timing`, run 055 |
| Clock-tree slew, typical corner | 60 ps at every tree pin | pipe 50.0 ps, top 39.7 ps; at the slow corner 58.7 and 55.2 ps, at the fast one 47.1 and 32.1 ps, the same in each mode | `make clock_slew`, run 055 |
| Line rate, four ports, 128-byte tunneled frames | 100% or more | 108.38% | testbench `line_rate` run, sign-off bench of run 055 |
| Line rate, one pipe, 70-byte frames (three lanes) | 100% or more | 113.76% | testbench `line_rate` run, sign-off bench of run 055 |
| Lookup latency without contention | 11 cycles at most | 10 cycles (every one of 30,734 lookups without contention in the 12 testbench runs, all four pipes) | lane checks (`make lane_checks`), run 055 |
| Starting utilization of the pipe | 66% | 65.6% at the floorplan | `make check_layout`, run 055 |
| Pipe outline | 27,500 um2 at most | 26,712 um2 (129.492 x 206.28 um) | sign-off goals, run 055 |
| Top outline | 169,000 um2 at most | 165,179 um2 (379.512 x 435.24 um) | sign-off goals, run 055 |
| Plain top channels | 8 um at most | widest 7.97 um | `make check_layout`, run 055 |
| SLVT share | 32% at most | pipe 6.1%, top 6.8%, all 6.2% | `make check_layout`, run 055 |
| Static IR drop at peak | 0.6% in the pipe, 1.8% at the top | pipe 0.40%; top 1.14% (VDD), 0.71% (VSS) | sign-off, run 055 |
| Static IR drop at 1.25 times peak, pipes in place | 3% per rail | 1.94% (VDD), 1.19% (VSS), pipe and top drops added, from 1,000 cycles of the peak workload (own power 300.1 mW) | `make ir_drop`, run 055 |
| Standard-cell power at the peak workload (release 1.2) | pipe 24.9 mW, top's own 15.0 mW at most | pipe 17.78 mW (27.55 in release 1.1); top 14.34 mW (16.59) | sign-off power, `make power_breakdown`, run 055 |
| Power of the whole block at the peak workload (release 1.2) | 250 mW at most | 221.9 mW with the memories at the specification's figures (263.1 in release 1.1, estimates) | sign-off power, run 055 |
| Standard-cell area (release 1.2) | pipe 14,684 um2, top 9,397 um2 at most | pipe 15,043.4 um2 (15,456.5), top 9,939.4 um2 (9,891.6), **missed** | `make power_breakdown`, run 055 |
| Cells, pipe at `NUM_LANES` = 3 | 70,000 planned | 77,891 synthesized (estimate 11% over) | sign-off size, run 055 |
| Cells, top's own logic | 35,000 planned | 44,360 synthesized (estimate 27% over) | sign-off size, run 055 |
| Coverage, lines and branches | 90% | pipe 99.5% and 98.1%, top 99.6% and 98.2% | sign-off coverage, run 055 |
| Mutants caught, all and control | 85% and 70% | pipe 96.7% and 95%, top 93.3% and 95% | sign-off mutants, run 055 |
| BIST on every macro in simulation | all 48 pass | all pass on the final netlists of both levels, and planted faults are named by their result registers | `make bist_sim`, run 055 |
| Scan shift and capture | every chain | 8 pipe chains and 36 at the top pass shift, load, capture and unload on the final netlists | `make scan_sim`, run 055 |

`NUM_LANES` is 3, the smallest setting, because one lane came to about 10,600
cells and three lanes bring the pipe nearest the planned 70,000 (run 001).
The pipe is still above the plan at that setting.

## Release 1.2

Release 1.2 recovers power at both levels. Registers that release 1.1 held
by enables, clocked every cycle through a feedback multiplexer, now load on
gated clocks: 13 new gates in the pipe (its stream registers in the strip,
egress, buffer, checksum, beat sum, dispatch and lookup) and 32 at the top
(its statistics counters, the insert engine's sequence, BIST and the table
clear). The RTL is proved equal to that of release 1.1, with the reset fixes
of run 054 applied to it and the gates taken as enables (`make equiv_rtl`).
Before routing, the pipe mends hold only at ends under the routed margin,
and cells with setup slack to spare step to a slower Vt at both levels
(records of runs 051 to 053). The outlines follow the smaller netlists. The
layouts of release 1.2 are those of run 055, whose pipe is that of run
054.

Release 1.2 is not yet complete: its release runs are to be made, and four of the top's ten further DRC seeds,
and three of its targets are open
(`signoff/pending`). The table compares it with release 1.1. Power is
sign-off's at the peak workload, and area is the standard cells'.

| Figure | Pipe, 1.1 (run 050) | Pipe, 1.2 (run 055) | Top, 1.1 (run 050) | Top, 1.2 (run 055) |
|---|---|---|---|---|
| Standard-cell power | 27.55 mW | 17.78 mW | 16.59 mW | 14.34 mW |
| Power with the memories | 49.6 mW | 39.9 mW | 263.1 mW (whole block) | 221.9 mW (whole block) |
| Standard-cell area | 15,456.5 um2 | 15,043.4 um2 | 9,891.6 um2 | 9,939.4 um2 |
| Cells | 93,371 | 89,238 | 64,641 | 65,374 |
| Hold buffers | 2,493 | 3,329 | 3,484 | 3,970 |
| Flops behind a clock gate | 15,301 (70.3%) | 19,681 (90.5%) | 10,994 (79.0%) | 12,003 (86.2%) |
| Setup at sign-off | +13.8 ps | +18.6 ps | +7.4 ps | +11.2 ps |
| Hold at sign-off | +8.1 ps | +7.5 ps | +3.6 ps | +3.6 ps |
| Routed hold by the flow | +8.6 ps | +7.98 ps | +8.0 ps | +8.17 ps |
| Outline | 131.544 x 208.44 um | 129.492 x 206.28 um | 383.616 x 439.56 um | 379.512 x 435.24 um |

The standard-cell power fell by 35% in the pipe and by 14% at the top, and
both meet their targets, as does the whole block. The area targets were
missed at both levels: flops are half of each level's area, the gates
remove only their enable multiplexers, and the gated clock tree puts more
hold buffers before the pipe's ingress registers. At the top, timing repair
behind the tree upsizes flops and buffers on the clock-gated pipes' views.
The top's routed hold by the flow's extraction meets its margin of 8 ps
since the hold ECO of run 055, which added 90 buffers (6.5 um2). The pipe's
routed margin is a setting of its repair, not a target (record of run 055).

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
passed on commit `57d7e04` from a fresh clone with an empty home folder in
36 minutes, with nothing else running on the machine, and routed the top
to +9.4 ps of setup and +7.96 ps of hold by the flow's extraction. With the
hold ECO the flow routes the top to +9.4 ps and +8.17 ps with no router
violation (run 055). Continuous integration was not run again since.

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
figure and what limits it: the standard-cell area of both levels, and the top's further DRC seeds that were not run.
These points also stay open:

- Mutants left alive by sign-off's draw on release 1.1, each with a test
  that tried to catch it and an assertion, run in every testbench run, that
  shows why none can from sign-off's start state (run 054 drew the same
  survivors as run 053, whose record gives the draw). At the pipe, a lane's stage valid bits without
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
  from 2,493 to 4,027 in run 053, 3,242 of them before the ingress
  registers, and stand at 3,329 in run 054. The tree builder balances the
  gated branches coarsely; no script of the project corrects that yet.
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
- Cells are above the plan: 77,891 in the pipe against 70,000 and 44,360
  in the top's own logic against 35,000 (run 054); these were estimates
  that did not hold.
- `make equiv_rtl` takes the RTL of release 1.1 and the reset fixes from
  the repository's history (`git archive b2d3807` and the changes of commit
  `29e1901`), so a shallow clone cannot run it. Its proofs pair registers
  freely (mode replace) and hold scan off.

The equivalence step compares each routed netlist with its RTL with scan
held off; the scan path and the crossings at the top are not compared by it,
and the final netlists were proved only by sign-off's own check.

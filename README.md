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

<img src="doc/images/tte_pipe_placed.png" width="180" alt="Placed tte_pipe">

*The placed pipe partition (run 003): payload macros in two rows of four at
the south, record macros at the north-east, stream pins on the west edge.*

**Status: not signed off.** Both levels are placed at full size and meet
setup at placement. The pipe has a clock tree and a global route, but its
detailed route does not close yet (run 008). The top has no clock tree yet.
GDS, IR drop, DRC, LVS and a whole sign-off run are still to come, and every
open item stands in `signoff/pending`.

## Targets and results

The table gives each target of the specification against the measured
figure, with the run that made it. SRAM figures rest on the fakeram views and
are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, slow corner | 678 ps | pipe +0.3 ps after the clock tree, -9.7 ps at global route; top +29.8 ps at placement | runs 007, 008, 004f |
| Line rate, four ports, 128-byte tunneled frames | 100% or more | 108.38% | testbench `line_rate` run |
| Line rate, one pipe, 70-byte frames (three lanes) | 100% or more | 113.76% | testbench `line_rate` run |
| Lookup latency without contention | 11 cycles at most | 10 cycles | top unit testbench, run 004 |
| Starting utilization of the pipe | 66% | 66.8% placed | run 006 |
| Plain top channels | 8 um at most | 8 um (floorplan check) | run 004f |
| SLVT share | 32% at most | pipe 5.4% (run 003), top 3.1% (run 004f) | runs 003, 004f |
| Static IR drop at 1.25 x peak | 3% per rail | not measured yet | |
| Cells, pipe at `NUM_LANES` = 3 | 70,000 planned | 80,331 synthesized (estimate 15% over) | run 001, run 003 |
| Cells, top's own logic | 35,000 planned | 43,036 synthesized (estimate 23% over) | run 004 |
| Coverage, lines and branches | 90% | 98.7% and 97.3% | `signoff --only coverage` |
| Mutants caught, all and control | 85% and 70% | 86.7% and 85% (top), passing at the pipe | `signoff --only mutants` |
| BIST on every macro in simulation | all 48 pass | RTL passes, netlist not run | testbench `mbist` run |

`NUM_LANES` is 3, the smallest setting, because one lane came to about 10,600
cells and three lanes bring the pipe nearest the planned 70,000 (run 001).
The pipe is still above the plan at that setting.

## Building

The tools the project needs are the installed `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Verilator,
Python 3, and the synthesis, layout, simulation and equivalence tools listed
in [tools/README.rst](tools/README.rst) with their versions and the steps
they run. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks and mutants at both levels, synthesis and placement at full size (the pipe on to clock tree and global route), the floorplan and slack checks, early sign-off of both placed levels, equivalence of each placed netlist with its RTL |
| `make place` | Synthesis, floorplan and placement of both levels, with the pipe's views for the top |
| `make check` | The placed layouts and flow settings against the floorplan and scan plan |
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

- The pipe's detailed route stops with 301 violations and 2 open nets in the
  lanes' multiplexer cells, so CI takes the pipe only to global route.
- Hold at placement is repaired only with the clock tree; the top has no tree
  yet, because the pipe's timing views must first come from its tree.
- With the pipes on the tree, a 5% clock derate is expected to cost the top
  about 32 ps on the stream inputs (review finding T1).
- Two cut-frame cases of the specification's section 5.8 disagree with the
  RTL; the stronger testbench checks that show them are not landed yet.
- From a random start state the testbench's reset-window checks fail; from a
  zero start all runs pass.
- Not run yet: routing of the top, GDS, IR drop, DRC, LVS, gate-level BIST
  and scan shift simulation, flat timing, and a whole sign-off run.

The equivalence step compares each placed netlist with its RTL with scan held
off; the scan path and the crossings at the top are not compared by it.

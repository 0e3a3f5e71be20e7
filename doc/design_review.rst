==============================================================================
Zakynthos-TTE design review
==============================================================================

1. Findings
===========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second review of the plan followed. Each
finding is a case worked through the plan that failed, and each was fixed
in the plan and the specification. Rows R1 to R10 come from the first review,
and rows S1 to S3 from the second. The findings, their severity, their fix and
the test or run that covers each are given below.

====  ========================================  ========  ====================================  ====================================
No.   Failing case                              Severity  Fix                                   Covered by
====  ========================================  ========  ====================================  ====================================
R1    The test controls were registered at the  high      ``test_mode``, ``scan_en`` and        Scan shift simulation through every
      boundaries. Those flip-flops are scan               ``mbist_en`` are static nets fixed    chain, with a capture cycle (make
      flops themselves, so ``scan_en``                    by case analysis in each mode and     scan_sim), passing on the final
      followed the shifted data from the third            never registered. ``scan_in`` and     netlists of both levels of run 043.
      edge and capture came two edges late.               ``scan_out`` go straight to the       It found five pipe chains whose
                                                          chain ends (specification, sections   scan_out stayed on a mid-chain flop
                                                          2.4 and 4).                           after the reorder, since fixed.
R2    A core reset during a read cleared the    high      Each reset reaches the other domain   Murphi register port model, run and
      held read data while the acknowledge was            through a synchronizer, and the       passing; its targets fault-reset-
      still crossing, so the read completed               register port follows the rules of    hold, fault-read-data, fault-reack
      with zeros. A register reset after the              specification section 9.6. The        and fault-ack-sync reproduce each
      core had started an insert let a held               requester drops ``reg_req`` during    fault. Testbench runs test=resets
      ``reg_req`` start it again, leaving two             ``reg_rst_n``, and an insert of a     and test=handshake with 40 ns resets
      copies of the key.                                  present key updates it.               in every cycle of an access, passing
                                                                                                from zero and random start states
                                                                                                now that the resets fall after time
                                                                                                zero.
R3    VXLAN over IPv6 with two tags carrying    high      A check whose header or               Testbench runs ``test=formats`` and
      IPv6 puts the inner destination at bytes            pseudo-header fields lie beyond byte  ``test=checksums`` with inner
      116 to 131 and the inner L4 header at               128 reports NOT_CHECKED, and the      headers ending at and beyond byte
      132, beyond the lane's window, yet the              packet is still decapsulated          128, against the reference model,
      packet was stripped with a good status.             (specification, section 5.5).         run and passing.
R4    With the transmit data registered in the  high      The streams pass the top through      Testbench run ``test=stalls`` with
      pipe and again in the top, one low cycle            buffers only. The pipe's ingress and  one-cycle and long stalls, and
      of ``txN_tready`` let two beats leave               egress are register slices with       random stalls in ``test=random``,
      the pipe while the top held one.                    two-entry skid buffers.               run and passing.
R5    The lanes cannot stall. During the        medium    ``pipe_lookup`` holds eight keys,     Testbench run ``test=credits`` with
      256-cycle table clear, and under                    ``rx_tready`` counts key-queue        a burst on all four pipes, and
      contention at 0.234 grants a cycle,                 space, and it stays low until the     traffic from the first cycle after
      about 27 keys waited for credits with               table clear has finished              reset in ``test=resets``, run and
      nowhere to go.                                      (specification, sections 2.2 and      passing.
                                                          11.4).
R6    The strip point followed the tunnel       medium    The inner protocol selects the        Testbench run ``test=formats`` with
      type. NVGRE stripped after the outer                segment (specification, section       NVGRE, and with Geneve and GRE
      Ethernet kept two Ethernet headers, and             5.3).                                 carrying IPv4 and IPv6, run and
      Geneve carrying IPv4 stripped from byte                                                   passing.
      0 kept none.
R7    The outline was sized before the scan     medium    The outline is sized, and synthesis   Floorplan check script on the placed
      swap. At 12,000 flip-flops a pipe,                  timed, with the scan flop's area and  partition after the swap, and placed
      swapping ``DFFHQNx1`` for ``SDFHx1``                setup (specification, sections 12.1   timing with scan flops, run 003:
      raised 65.7% to about 71% and added                 and 13.1).                            66.7% placed, +22.1 ps.
      about 20 ps of setup to every register
      path.
R8    A lane busy for eight cycles gave three   medium    A lane is released after              Testbench run ``test=line_rate``,
      lanes 3 / 8 x 1.475 G = 553.1 Mpps                  ceil(min(length, 128) / 16) cycles,   which measures one pipe at 70-byte
      against 555.6 Mpps at 70-byte frames.               five for a 70-byte frame              frames: 113.76% of line rate.
                                                          (specification, section 11.3).
R9    A row of eight payload macros across the  medium    Two rows of four, each macro with a   Detailed route of the pipe with no
      pipe left pin channels of 4.4 um, 212               pin channel of about 12 um and a      violation (runs 011 and 016); global
      tracks, against 146 to 210 signals a                routing channel between the rows      route still reports overflow inside
      macro escaping from its west edge on M4.            (specification, section 13.1).        its reserve.
R10   The pipe's test ports carried only done   low       ``mbist_result[9:0]`` added to the    Testbench run test=mbist with a
      and fail, so the top could register 12              pipe's ports (specification,          fault injected in one macro's model,
      of the 48 BIST results.                             sections 4 and 12.2).                 identified by its register, passing
                                                                                                on the RTL. Netlist BIST simulation
                                                                                                with a stuck bit in one macro (make
                                                                                                bist_sim), passing on the final
                                                                                                netlists of both levels of run 043.
S1    Outer fragments were decapsulated and     high      An outer fragment gets result         Testbench runs ``test=formats`` and
      checksummed as whole packets. The first             FRAGMENT and is neither looked up     ``test=checksums`` with outer IPv4
      fragment of a VXLAN datagram was                    nor stripped. The L4 check of any     and IPv6 fragments and with inner
      stripped while the later ones kept their            fragment, outer or inner, is          fragments, run and passing.
      outer headers, and the UDP check of one             NOT_CHECKED (specification, sections
      fragment read BAD because its checksum              5.2, 5.5 and 5.6).
      covers the whole datagram.
S2    A cuckoo path that returns to a row       high      The path search rejects any step to   Murphi insert model, run and
      destroys an entry. Keys 1, 3 and 2 fill             a row already on the path             passing, and its target fault-loop,
      the rows of key 0, whose path returns to            (specification, section 7.5).         which finds the lost key in 23
      way 0 row 0, and writing it back leaves                                                   steps. Testbench run ``test=table``
      key 1 in two rows and key 2 in none.                                                      with the loop case, run and passing.
S3    Ethernet padding was counted in the L4    medium    L4 sums cover exactly the bytes of    Testbench run ``test=checksums``
      sum. A 60-byte frame carrying a 40-byte             the IP packet, and the bytes from     with short frames carrying nonzero
      TCP packet has 6 bytes of padding, and              the IP end to the end of the frame    padding, run and passing.
      nonzero padding made its outer L4 check             are taken out (specification,
      read BAD.                                           sections 5.4 and 10.1).
====  ========================================  ========  ====================================  ====================================

2. Review of the changes after placement
========================================

The lookup pipeline (ten cycles), the top floorplan with the banks at the core
edges and the table logic in the centre area, and the lane rate counted from
dispatch were reviewed in the same way after run 004. The review found no
fault in the pipeline or the lane rate. Its findings on the floorplan are
given below.

====  ========================================  ========  ====================================  ====================================
No.   Failing case                              Severity  Fix                                   Covered by
====  ========================================  ========  ====================================  ====================================
T1    Run 004 meets setup with ideal clocks.    high      Keep the pipe's clock insertion       Top timing with propagated clocks
      With the pipes on the tree at about                 short and the top's alignment delay   and 5% derates. SLVT trees took the
      640 ps of insertion, a 5% derate on the             in one shared trunk, and give the     pipe's insertion to 198-273 ps, and
      unshared clock takes about 32 ps from               stream inputs that land on the        each pipe's clock pin is set back
      the stream inputs (``tx3_tready`` from              ``tx_tready`` register a single flop  behind one buffer. The whole sign-off
      +29.8 to -2.3 ps) and about 44 ps from              at the pin.                           run of the top on run 043 meets
      paths between top units.                                                                  setup and hold with them (records of
                                                                                                runs 035 and 041).
T2    ``reg_clk`` registers now stand in the    low       None needed for timing: 2,480 ps      Top placed timing of ``reg_clk``
      centre area, about 200 um from the                  remain after the 2.5 ns port budget   paths, met in run 004.
      south pins, while the plan kept                     and 20 ps uncertainty. The tree of
      ``reg_clk`` at the south end.                       ``reg_clk`` runs from the south pin
                                                          to the centre area (implementation
                                                          notes, section 1.4).
====  ========================================  ========  ====================================  ====================================

3. Review of the signed-off layouts
===================================

The signed-off layouts of runs 043 and 044 were reviewed for hand-off to
chip integration. Its findings are given below.

====  ========================================  ========  ====================================  ====================================
No.   Failing case                              Severity  Fix                                   Covered by
====  ========================================  ========  ====================================  ====================================
C1    The outline was not yet a bound: a        medium    The specification's limits hold the   Sign-off goals check of both levels
      larger die could have been signed off               outline as a goal on the die area,    in the release run (record of run
      without a miss.                                     27,500 um2 for the pipe and 169,000   049).
                                                          um2 for the top.
C2    Router and sign-off read copies of the    high      Both read the kit's views unchanged.  Detailed route of run 047 with no
      register file and bank views whose M4               Each pipe register file pin within    violation at both levels, and the
      supply bars started 0.1 um from the                 24 nm of a bar in y gets a V4 and M5  whole sign-off runs of run 049 with
      west edge, where the kit draws them                 blockage, so that it is reached       the kit's views (record of run 045).
      24 nm from the pin ends. A wire passed              along M4 and ends where the pin
      against the copy could break M4's                   ends. The bank view blocks M4 over
      end-of-line rule at a real bar.                     the whole macro and needs none.
C3    Four mutants survived: a lane's           medium    Tests only; the design and the        Sign-off mutants check of run 049.
      ``stage_valid[4]`` stuck at 1 in its                mutant draw are unchanged.            Assertions
      key write (top 15), an inverted point               ``test=formats`` reads a result       ``lane_long_implies_valid``,
      gate clock (top 17), ``stage3_complete``            point in the cycle it is written in   ``lane_stages_empty_at_release``,
      never loaded (top 100, control) and a               every lane (160 such reads), and      ``point_read_in_write_cycle_unused``
      lane's stage valid bits without reset               four assertions bound into every      and ``tunnel_key_written_complete``
      (pipe 105, control).                                lane show why none of the four can    in every bench run from a random
                                                          be seen from sign-off's start         start (make lane_checks), each
                                                          state. All four still survive, each   failing on its known-bad lane.
                                                          with its reason in the README.
C4    The flow's routed report read the top's   medium    The report reads the level's own      Flow's routed report of run 047 at
      hold at +0.3 ps, where sign-off read                constraints again on the extracted    both levels, judged in continuous
      +4.2 ps, so continuous integration had              wires, as the repair does; the        integration (record of run 045,
      no margin.                                          repair holds 8 ps by the flow's       section 3), and of run 050.
                                                          extraction (implementation notes,
                                                          section 5.2).
C5    Clock-tree slew was judged at the         low       The specification states the 60 ps    ``make clock_slew`` of run 049, which
      typical corner only, and the slow and               limit at the typical corner and the   prints the largest slew of each mode
      fast corners were not reported.                     slow corner that the trees are built  at all three corners.
                                                          at (section 2.1).
C6    No ``make signoff`` had run from a        high      ``make signoff`` builds both levels,  Run 049 from a clean checkout
      clean checkout, so a result could rest              the hand-off views, the whole         (runs/signoff, record of run 048).
      on files left in a build folder.                    sign-off runs and every own check.    Its first try, run 048, found the
                                                                                                pipe's early port register.
C7    Half of the top's 11,161 hold buffers     low       The routed repair mends hold only     Run 050: 3,484 hold buffers and
      (run 049) stood on paths with 30 ps or              at ends under the margin, which is    7,794 cells fewer, hold +8.0 ps by
      more of hold slack, because the repair              raised to 8 ps to cover flat timing   the flow (record of run 050).
      also padded ends that met its margin.               as well (implementation notes,
      They cost area and leakage.                         section 5.2).
====  ========================================  ========  ====================================  ====================================

4. Review of release 1.1
========================

Release 1.1 (run 050) was reviewed for its claims and hand-off views. Its
findings are given below.

====  ========================================  ========  ====================================  ====================================
No.   Failing case                              Severity  Fix                                   Covered by
====  ========================================  ========  ====================================  ====================================
R1    The lookup latency of 10 cycles was       medium    The lane checks measure the latency   ``make lane_checks``: 10 cycles for
      claimed from an early unit testbench                of every lookup without contention    each of 30,699 lookups without
      that the repository no longer holds, and            in every testbench run, from the      contention. The known-bad case (two
      no current run measured it.                         pipe's request port register to its   registers more, since one more gives
                                                          response port register, and fail      11, which the limit allows) fails
                                                          above 11 cycles.                      with 12 cycles.
R2    The hand-off SDC counts its port delays   medium    Each minimum delay is lowered by      ``make handoff`` times every port
      from the slow corner's reference                    what its port reads above the         with both files at both corners.
      register. At the fast corner the pipe's             project's constraints at the fast     ``check_handoff_sdc_bad`` fails on
      inputs read 5.2 ps and the top's outputs            corner, plus 1 ps. Maximum delays     the SDC as written before.
      1.0 ps more hold slack from it than from            stay exact at the slow corner
      the project's constraints, while the                (integration notes, section 2.1).
      top's hold at sign-off was +3.6 ps.
      Setup at the slow corner was exact.
R3    The integration notes still said that     low       Row corrected: layout and sign-off    Integration notes, section 9.1.
      run-time copies of the macro views move             read the kit's views unchanged since
      the supply bars to 0.1 um.                          run 045.
R4    Sign-off's DRC ran on 59 of the pipe's    low       For release 1.2, sign-off's drc       Open at the top: seeds 1 to 10 pass
      294 windows and 344 of the top's 1,716.             check runs alone at ten further       on the pipe and seeds 1 to 6 on the
                                                          seeds at each level, and a record     top, and top seeds 7 to 10 were not
                                                          gives the windows covered and every   run (record of run 055).
                                                          marker.
====  ========================================  ========  ====================================  ====================================

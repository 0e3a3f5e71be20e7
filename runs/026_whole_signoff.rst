==============================================================================
Run 026: whole sign-off runs of the final pipe and the final top
==============================================================================

The pipe of run 026 and the top of run 029, built on that pipe's views, were
each taken through a whole ``signoff run``, the pipe first (outputs
``build/signoff/pipe_full4`` and ``build/signoff/top_full1``). The verdict
lines of every check are kept in ``runs/signoff/``. The project's own checks
ran on the same final layouts (``make own_checks``).

Pipe. Every check passed but the four below, and the verdict was SIGNOFF
FAIL.

::

   FAIL  gatesim      22 of 24 items passed, 1221 s
   FAIL  ir           0 of 2 items passed, 1532 s
   FAIL  slack        51 of 54 items passed, 433 s
           fail hold/func/FF: -0.004545 ns (at least 0), u_dispatch.header_low_q[307]$_DFF_P_/QN to g_lane[0].u_lane.u_parse.stage1_l3_onehot[1]$_DFF_P_/SI; 5 of 44463 endpoints miss, by 0.01058 ns in all
   FAIL  clocks       9 of 15 items passed, 2097 s
           fail port_skew/func/SS/core_clk: 0.063232 ns (at most 0.0339), u_mbist.mismatch_q[3]$_SDFF_PP0_/CLK at 0.3157, mean 0.2525; 3 of 3082 port registers over
   ERROR record       0 of 1 items passed, 0 s

Setup met at every corner (+2.6 ps at the slow one), with the 30 ps stream
margin of the layout. The gate-level runs failed only the mbist test with
planted faults, whose SRAM models did not recognise the flattened netlist's
instance names; the models were mended after the run (commit ``d64ba7e``)
and the gate-level check has not been run again. The static drop is 1.16% on
VDD and 1.28% on VSS against the partition's 0.6%. The record check failed
because the run was made without ``--record``.

Top. The top's run passed 21 checks, among them clocks (24 of 24), constraints,
exceptions, DRC, LVS, routing and mutants, and met setup by 0.3 ps with the
pipes by their views. It failed the checks below, and the verdict was
SIGNOFF FAIL.

::

   FAIL  crossings    4 of 7 items passed, 232 s
   FAIL  parasitics   0 of 3 items passed, 471 s
           fail SS: 6 of 82070 loaded nets have no or partial parasitics (unrouted or open?): _007100_, net13629, net13719, net13733, net14017 and 1 more
   FAIL  electrical   10 of 19 items passed, 474 s
           fail slew/func/SS: 7 pins over; worst _047834_/B1 0.4993 ns (at most 0.32), rebuffer9481/A 0.3679 ns (at most 0.32)
   FAIL  slack        58 of 63 items passed, 481 s
           fail min_period/func/SS: -0.016969 ns (at least 0), u_pipe0/core_clk; 4 of 4 endpoints miss, by 0.06788 ns in all
           fail hold/func/FF: -0.011505 ns (at least 0), rx2_tdata[59] to u_pipe2/rx_tdata[59]; 122 of 32597 endpoints miss, by 0.286 ns in all
   ERROR power        0 of 1 items passed, 887 s
           error run: the parasitics do not fit the layout (instance scan_out_buffer_scan_out\[33\]:A not found)
   FAIL  gatesim      0 of 24 items passed, 1403 s
           fail synth/test=formats: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR 3.4 ns cycle 5 test formats: reg_ack rose with no request
   FAIL  levels       0 of 1 items passed, 0 s

The crossing check found the chain inputs, no longer timed in the functional
modes, and the register port's core-side reset without entries; both are
listed now, and a run of that check alone passed 9 of 9. Power and IR could
not run, because three chain-end buffers had brackets in their names; they
are renamed ahead of the final report now, and the stitch script names them
without. Every gate-level run stopped on the testbench's reg_ack rise check,
which counted a rise before the register reset had acted; the testbench was
mended. On the renamed layout, the parasitics, gate-level and power checks passed in a
run of their own (``build/signoff/top_recheck``), at 620.8 mW of which 602.5
mW are the pipes' own runs and the banks. The static drop was 7.53% on VDD and
5.66% on VSS, worst at ``u_pipe3``, against the top's 1.8%. The pipe's
gate-level check, run alone with the mended testbench and SRAM models, passed
24 of 24 (``build/signoff/pipe_gatesim6``).

Own checks on the final layouts. The scan shift and capture, reset and BIST
simulations passed on the final netlists of both levels, the top with its four
final pipes, and each known-bad case failed as it must. The layout check
passed: starting utilization 65.7%, widest plain top channel 7.97 um, SLVT
share 11.8% in the pipe, 10.6% at the top and 11.6% over all. Flat timing
across both levels missed setup by 35.9 ps (at ``tx3_tdata[63]``) and hold by
3.8 ps, every mode, at the slow and fast corners. Four inputs of the pipe's
tree buffers and two of the top's stand over 60 ps at the typical corner. The
own IR estimate of the top, with an activity of 0.5 in place of the workload,
was 8.4% on VDD and 8.9% on VSS at 1.25 times peak.

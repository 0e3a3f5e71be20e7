==============================================================================
Run 011: first whole sign-off runs of the pipe
==============================================================================

The routed pipe of run 011 was taken through a whole ``signoff run`` (output
``build/signoff/pipe_full1``), and the layout of run 016, which answered its
findings, through a second (``pipe_full2``). Both runs were stopped during
the timing audits of the three modes, which had run for over 25 minutes,
once a newer layout was on its way; their clock, constraint and exception
checks were therefore not reported. Every other check finished. The results
are given below.

===========  ======================================  =================================
Check        Run 011 layout (``pipe_full1``)          Run 016 layout (``pipe_full2``)
===========  ======================================  =================================
structure    FAIL: 16 unread inputs not listed       PASS
electrical   FAIL: ``lk_rsp_action[11]`` drives      PASS
             logic with no port buffer
lvs          FAIL: 3 n-wells reach no tap, in the    PASS
             row channel
drc          FAIL: 91 of ``M6.W.2`` (M6 wider than   PASS
             0.64 um)
slack        PASS, 54 of 54                          PASS, 54 of 54
gatesim      FAIL: the testbench's own failures      FAIL: 20 of 24, see below
ir           FAIL: 2.95% VDD, 3.10% VSS (limit       FAIL: 1.12% VDD, 1.15% VSS
             0.6%), 20.7 mV at a record register
             file
routing      PASS                                    PASS
bench,       FAIL: the 5.8 disagreements of that     PASS
coverage,    bench
mutants
===========  ======================================  =================================

::

   fail drop/VDD: 2.9544 % (at most 0.6), 20.7 mV at u_buffer.g_record[0].u_regfile.u_macro (112.228, 185.664)
   fail rule/M6.W.2: 91 of 'Max. vertical width of M6 : 640nm' at (65.72, 159.24) in tte_pipe, ...
   fail wells: 3 n-wells reach no tap (fill every row): 99.414,38.61 um, 79.002,40.23 um, 69.336,44.01 um
   fail port_buffers: 1 ports meet logic with no buffer or pad between: lk_rsp_action[11]

Fixes (run 016). The unread inputs are the reserved ``rx_tuser`` bits and
``test_mode``, now listed under ``[[allow]]`` with their reason. Every data
input gets a buffer of its own after placement. The placement blockages are
removed before the fillers, so that fillers fill every row. M6 straps are
0.576 um on a 2.88 um pitch. The register files get M5 straps of their own
every 2.16 um, which took the worst drop from 20.7 to 7.8 mV.

Gate-level runs of ``pipe_full2``. From a random start state (``seed3``)
the credits test failed its reset-window check two cycles into reset, because
the test set its resets low at time zero and the synchronizers' asynchronous
set saw no edge. The mbist test found no planted fault in the named macros,
because the SRAM models matched instance paths by their RTL names, which the
flattened layout netlist writes with underscores. Both are testbench faults,
fixed in the following commits, and were not run again at gate level before
the next layout.

Still open after ``pipe_full2``: the static drop of 1.12% at the slow
corner, worst at the payload register files' clock buffers (7.8 mV at
(97.4, 33.8) um), against the partition's share of 0.6% (4.2 mV).

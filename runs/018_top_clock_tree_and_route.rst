==============================================================================
Run 018: the top's clock tree with the pipes on it, and its first routes
==============================================================================

The top was first given a clock tree with the pipes' clock pins on it, to be
balanced by the insertion delay in the pipes' timing views (review finding
T1). The runs that decided the tree and the route are recorded here.

Clock tree. In run 018 (pipe views with an RVT tree, 416 ps of insertion at
the slow corner) the top's registers averaged 686 ps of clock latency and
every failing path ran from a stream input into a pipe, by up to 54 ps. The
pipe's tree was rebuilt of SLVT buffers (315 ps), and the tree of run 018
with those views then left the pipes' clock pins at 148 ps against a mean
arrival of 572 ps at the top's registers: the pipes' registers came about
100 ps early, the stream inputs missed by 100 ps and the pipes' outputs had
123 ps in hand.

::

   u_pipe1/rx_tvalid (tte_pipe)         1009.67 1059.83  -50.17 (VIOLATED)   run 018
   u_pipe0/rx_tdata[80] (tte_pipe)       943.43  940.76    2.67 (MET)       run 019
   tx0_tkeep[8] (output)                 872.54  884.28  -11.75 (VIOLATED)  run 019

Each pipe's clock pin is now set back behind the tree by a chain of buffers
(``flow/tte_top/block_clock_delay.tcl``), grown while the pin's arrival comes
nearer to a set delay. Three ``BUFx4`` (126-132 ps) in run 019 put the miss
on the outputs, six ``BUFx2`` SLVT (111-116 ps) in run 020 left -19 ps on the
stream inputs, and after the pipe's insertion delay rose to 378 ps (run 023)
three ``BUFx2`` SLVT (57-62 ps) in run 025 left -0.05 ps of setup after the
tree. One branch of the top's tree ran 300 um behind a ``BUFx8`` with 230 ps
of slew, and long clock wires now get buffers of their own
(``repair_clock_nets``). The flow's port buffer pass had also buffered the
clock port with a ``BUFx2``, 147 ps of slew at the root, and now leaves
clock ports alone.

Route. The flow's repair after global routing inserted 28,432 buffers on
27,186 nets (``RSZ-9972 Found 14093 net(s) into or over blocks that need
sharper edges``) and left an overflow of 196,742, so run 021 was stopped.
Without it (run 022) the top routed with 71 edges of overflow and 4
violations, all on M4 at the banks' pins, and setup at global route was
-167.6 ps. Repairing setup alone on those routes took it to -134.9 ps with
649 more cells, and the flow now does that and hold repair in place of the
design repair. Run 025 then routed with 8 violations, at the pins in the
abutting corners of the bank pairs, which now stand 2.16 um apart, and its
GDS merge stopped because the pipe's GDS was not given to it.

===========  =================  ==========  ==========  =========  ==========
Run          Pipe views         Pipe delay  Setup (ps)  Hold (ps)  Violations
===========  =================  ==========  ==========  =========  ==========
018, tree    RVT tree, 416 ps   none        -50.5       +6.6       --
018, tree    SLVT tree, 315 ps  none        -128.7      +7.2       --
019, tree    SLVT tree, 315 ps  126-132 ps  -50.0       +7.6       --
020, tree    SLVT tree, 315 ps  111-116 ps  -19.0       -27.5      --
022, route   SLVT tree, 315 ps  111-116 ps  -167.6 GR   --         4
025, tree    378 ps             57-62 ps    -0.05       -17.9      --
025, route   378 ps             57-62 ps    -66.9 GR    +7.2 GR    8
===========  =================  ==========  ==========  =========  ==========

Setup and hold after the tree are the flow's figures after its repair,
with estimated wires; "GR" marks figures on global routes after repair.
Hold after the tree of runs 020 and 025 missed on the stream inputs, which
run 023's pipe had been laid out with a wrongly signed hold margin; the pipe
of run 026 keeps 30 ps of hold in hand on them.

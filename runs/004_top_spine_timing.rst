==============================================================================
Run 004: top spine placement
==============================================================================

Run 003 left the top 193 ps short at placement. The RTL was then changed so
that the lookup compares take two cycles at the bank pins, the insert read
response is registered by way beside its banks, and each table unit takes a
local copy of the reset (lookup latency 10 cycles). Figures are at the slow
corner with ideal clocks, 5% derates and the specification's uncertainty, as
in run 003. Hold is read at the slow corner before any hold repair.

Cause
=====

The new RTL on the old floorplan (004a) still missed by 268 ps. The top's
cells filled only a quarter of the centre channel, and the rest spread into
the die-edge strips, the channels round the pipes and the gap between them,
so one unit's flops lay up to 400 um apart. The worst paths of 004a were
all of that kind.

::

    u_merge.ins_rsp_valid (378,339)  -> u_insert.current_q[206] (219,403)   -268.1
    g_port[0].u_port.queue_empty_q (164,403) -> g_port[0].u_port.head_q[193] (239,46)   -262.2
    u_arbiter.g_lane[0].key_q[134] (18,218) -> u_stash...part_equal_q[3] (143,48)      -239.8

The 8.64 um gap between the bank pairs left the table logic no room where
the four lookup buses meet, while 46 um of spine above and below the banks
stood empty, because the pipe stack is 79 um taller than the bank stack.

Fix
===

The banks now stand flush with the north and south core edges, which opens
a centre area of 102.4 x 97.9 um between the pairs at no cost in die area.
The table units are placed in fences along the data flow: the four ports in
the corners of the centre area beside their pipes' lookup pins, arbiter,
stash and merge in its middle, the insert engine north and the register
file with the BIST south of them, and each bank's registers and each way's
insert read register in the centre channel at the banks' pins. The fences
are sized by their cells' area and separated by free lanes of 3.24 um and
2.7 um. Soft blockages keep global placement out of the die-edge strips
except beside the stream pins, and out of the channels round the pipes away
from the centre area.

Because the netlist is flat, gates are given to the unit whose flops they
feed. In 004c every gate went to the nearest flop's unit, so gates shared
by all eight banks were held in the fence of one bank. The write data to
bank 4 then ran from the arbiter to bank 0's fence and back, through 20
buffers that had found room only in the strips and the gap between the
pipes.

::

    u_arbiter.write_data[122]      table   (179.9, 236.8)
    _046258_ (OR2)                 bank_0  (179.8, 375.3)
    load_slew19032                 free    ( 41.3, 435.2)
    load_slew19033                 free    (  4.8, 379.1)
    _047476_ (NAND2)               bank_4  (180.4, 143.4)
    -> g_bank[4]...u_ram/wd_in[122]                          slack -460.4

In 004d the 1,332 gates that feed several units stay outside the fences, and
the lanes between the fences were widened from 1.08 um to hold the buffers.
004b had failed in detailed placement (DPL-0033), because hard blockages in
the strips covered the tap cells, so the blockages are soft.

The register file and BIST stand south of the table logic in the centre
area rather than at the south end of the spine. 004e tried them at the south
end, in a strip of 19 um below the lower banks, with the centre area
shortened to 80.6 um. Its 24 failing endpoints all ran from the register
file to the centre line: the command key into the insert engine's parity
register, and the configuration outputs into the pipes, whose pins lie at
the centre line with half a period of budget.

::

    u_regs.g_key[1].word_q[24] (226,12) -> u_insert.command_parity_q[1] (216,253)   -73.9
    u_regs.cfg_wdata[22] (241,12) -> u_pipe0/cfg_wdata[22]                         -71.0
    u_regs.cfg_valid[3] (236,2) -> u_pipe3/cfg_valid                               -33.7

The pipes' views were written again from a new pipe placement between 004d
and 004e. 004f is the final state of the scripts on those views.

Results
=======

The runs are given below.

=====  ==========================================  =========  ==========  =========  ======  =====  =====
Run    Change                                      WNS (ps)   TNS (ps)    Hold (ps)  Cells   Util.  SLVT
=====  ==========================================  =========  ==========  =========  ======  =====  =====
004a   New RTL, run 003 floorplan                  -268.1     -65,546     -3.4       62,828  84.9%  12.3%
004b   Fences, hard strip blockages (DPL-0033)     --         --          --         --      --     --
004c   Fences, every gate with its nearest flop    -460.4     -203,087    -7.7       62,235  85.0%  17.5%
004d   Shared gates free, wider lanes              +39.1      0           -7.0       55,782  84.6%  3.0%
004e   Register file and BIST at the south end     -73.9      --          --         --      --     --
004f   004d on the new pipe views                  +29.8      0           -7.7       55,529  84.6%  3.1%
=====  ==========================================  =========  ==========  =========  ======  =====  =====

Utilization counts the pipes and banks over the core. With both corners
loaded, 004f holds -7.7 ps at the slow corner and -10.1 ps at the fast one
(TNS -198 ps), all left to the repair after the clock tree. The fences fill
to 52 to 59%, and 11,831 cells stand outside them, 4,899 of them port buffers
in the die-edge strips. The worst paths of 004f are the classifier's ready
inputs into the pipes, through their port buffers, and then the insert
engine's own logic. Every path between two units has at least 63 ps to spare.

::

    tx3_tready -> u_pipe3/tx_tready                                                 +29.8
    u_insert.current_q[51] (165,248) -> u_insert.low_hash_q[32] (175,265)           +34.7
    u_core_reset.stage2_q (172,197) -> u_pipe3/core_rst_n                           +63.6
    g_port[0].u_port.lk_rsp_action[9] (142,223) -> u_pipe0/lk_rsp_action[9]         +66.6

In 004d, on the earlier views, the bank paths kept 85 ps and the way entries
into the insert engine 88 ps.

::

    u_arbiter.write_data[15] (160,241) -> g_bank[7]...u_ram/wd_in[15] (204,2)      +85.3
    u_merge.g_way[3].entry_q[57] (190,9) -> u_insert.current_q[57] (171,248)        +88.0

The global route of 004f overflowed 94 edges, 0.9% of the die lay above
100%, and the tightest spot was 108%, in the lane between the ``table`` and
``insert`` fences. The floorplan check passed on 004d and 004f, and the early
sign-off run on the placed DEF of 004d gave SIGNOFF PARTIAL with lock, placement, exceptions,
constrained and sdc passed.

Clock tree
==========

The flow's clock tree step (the common post-tree hook) was run on 004d and
is not usable. The pipes' timing views are written from the pipe's placed
database, which has no clock tree, so each pipe's ``core_clk`` pin carries
3,841 fF. The tree builder drove the four pins from one leaf, with a slew
of 6.6 ns, 46 levels, latency 1,130 to 2,287 ps and 1,157 ps of skew, and
hold repair then stopped with 2,521 endpoints out of reach.

::

    [INFO CTS-0901]  Latency 1130.4 - 2287.4 ps, skew 1157.1 ps, largest slew at a register 6603.6 ps
    [WARNING RSZ-9497] 2521 endpoints miss hold by more than 200 buffers give, such as u_pipe0/cfg_addr[0].

Trial trees were then built on 004d in sessions of their own, with the
tree command and repair of the flow, and kept out of the flow. With the
pipes' clock pins left off, the top's own tree had 11 levels, latency 382 to
438 ps, 56 ps of skew and 50 ps of slew at the registers, so the fences and
lanes leave it room. With trial pipe views written from the pipe's present
database after its tree (``core_clk`` 10.6 fF, 442 ps of insertion delay at
the slow corner), the tree grew to 15 levels and latency 200 to 645 ps, as
it delayed the top's registers to meet the pipes' internal clock. The
figures after repair are given below.

====================================  ==========  =========  ========  ========
Trial                                 Setup WNS   Hold WNS   Hold      Setup
                                      (ps)        (ps)       buffers   buffers
====================================  ==========  =========  ========  ========
Pipes off the tree                    +31.9       +10.0      2,192     524
Pipe views after the tree             -14.9       -2.5       8,880     319
As above, skew bound of 30 ps         -78.3       +9.8       11,549    --
As above, pipe flow's tree hooks      -82.3       -13.7      13,717    --
====================================  ==========  =========  ========  ========

With the pipes on the tree, hold before repair missed at 1,979 endpoints,
most of them scan inputs between neighbouring flops and the pipes' lookup
outputs into the port queues. The last trial ran the flow's clock tree step
on a copy of 004d with the hooks that the pipe now uses (clock wires on M5,
bank clock pins moved to the register tree, chains regrouped by leaf, slew
under 50 ps), with the pipes kept on the tree. Its 4,434 failing endpoints
were all stream ports. The pipes' internal registers were clocked later
than the register that the port budgets count from, so every stream input
missed hold from its minimum delay of 0 and took five to seven hold
buffers, which then cost it setup.

::

    u_insert.res_key[158]$_DFF_P_/CLK      555.1   reference for the port delays
    rx2_tdata[58] (in)                     866.0   305 ps input delay
    hold17516 ... hold31386 (7 buffers)   1123.7   at u_pipe2/rx_tdata[58]    slack -77.3

The top's tree must therefore bring the pipes' internal registers to the
mean arrival of its own registers within a few picoseconds, and needs pipe
views written from the pipe's database after its own clock tree. The flow's
settings for the top's tree were left as they were.

Not checked
===========

The top was not routed, and no clock tree or hold repair was kept in the
flow. The trial pipe views came from a pipe database that was not routed.
In all but the last trial the bank clock pins stayed where the tree builder
put them. The specification still gives the 8 um gap between the bank pairs
of the plan.

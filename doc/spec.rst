==============================================================================
Zakynthos-TTE specification
==============================================================================

1. Design
=========

Zakynthos-TTE terminates and decapsulates tunnels on the receive side of a
1.6 Tb/s SmartNIC. Four identical receive pipes (``tte_pipe``), one for each
400GbE port, parse the outer headers of every packet, look the tunnel up in one
shared four-way cuckoo table held by the top level (``tte_top``), verify the
outer and inner IP and L4 checksums, and remove the outer header before the
packet goes on to the classifier. The design is implemented in ASAP7 and runs at
1.475 GHz (678 ps) at the SS corner (0.63 V, 100 C).

The pipe is hardened once and placed four times. Its sizing parameter
``NUM_LANES`` (range 3 to 8) sets the number of parse lanes and is set once, as
the module's default. The top instantiates the pipes without an override.

The following table lists the levels.

============  ==========================  ======================================
Level         Instances                   Macros
============  ==========================  ======================================
``tte_pipe``  ``u_pipe0`` to ``u_pipe3``  8 ``fakeregfile_128x64``,
                                          2 ``fakeregfile_32x46``
``tte_top``   one                         8 ``fakeram7_256x256``
============  ==========================  ======================================

The RTL is frozen at commit ``fe10153``. The testbench covers it to 99.5% of
lines and 98.2% of branches, with no line or branch excluded (sign-off run of
the pipe on run 026). A later change to the RTL needs a reason from a report,
a review or a failing test.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The design has two clocks, listed below. Both must run while either reset is
asserted.

===============  ==========================================================
Name             Description
===============  ==========================================================
``core_clk``     678 ps in ``func`` and ``mbist``, 10 ns in ``shift``
``reg_clk``      5 ns in ``func`` and ``mbist``, 10 ns in ``shift``,
                 asynchronous to ``core_clk``
===============  ==========================================================

Slew at every clock-tree pin (tree buffers, clock gates, register and memory
clock pins) must stay within 60 ps at the typical corner in every mode. The
constraints set no clock-path transition, so no other corner is bound. The
trees are built at the slow corner, to 50 ps at the register clock pins and
52 ps at any load of a tree net by the placement estimate (44 ps on nets
between tree cells). The largest slew at the slow and fast corners in each
mode is reported beside the typical figure.

2.2 Resets
----------

The design has two resets, listed below.

===============  ==========================================================
Name             Description
===============  ==========================================================
``core_rst_n``   Active low. Asserted asynchronously, released through a
                 synchronizer on ``core_clk``
``reg_rst_n``    Active low. Asserted asynchronously, released through a
                 synchronizer on ``reg_clk``
===============  ==========================================================

Behind the reset synchronizers every register is reset synchronously, because
no ASAP7 scan flip-flop has an asynchronous reset. Each reset is also carried
into the other clock domain through a two-stage synchronizer, so the other
domain sees it two or three of its own cycles late.

The effect of each reset is given below. Either reset may be asserted alone,
in any cycle, or together with the other.

====================  =========================================================
Reset                 Effect
====================  =========================================================
``core_rst_n`` alone  Clears the pipes, the table logic, the stash, the pipe
                      configuration, the counters and every register of section
                      9.2. Every stash entry is then empty, and a read entry of
                      it returns zeros, as for an empty row. A running command
                      is abandoned and its outcome is lost, and an insert,
                      delete or search is rejected until its operands have been
                      written again (section 9.5). After the release the table
                      is cleared (section 8), and ``rxN_tready`` stays low
                      until that has finished. The ``reg_clk`` side of the
                      register port is not reset, and a register access in
                      progress completes after the reset as section 9.6
                      describes
``reg_rst_n`` alone   Clears the ``reg_clk`` side of the register port, and the
                      ``core_clk`` side's handshake once it sees the reset. The
                      streams, the table, the registers and a running command
                      are not affected. An access that the core had already
                      taken is still carried out (section 9.6)
Both                  Both of the above. The register port starts idle
====================  =========================================================

No port accepts a transfer while the logic behind it is in reset. The
ports behave as below during and after each reset.

==============================  ====================================================
Port                            Behaviour
==============================  ====================================================
``rxN_tready``                  Low from the first ``core_clk`` edge of a core reset
                                until the pipe has held four credits after the table
                                clear, at most 300 ``core_clk`` cycles after
                                ``core_rst_n`` is released
``txN_tvalid``                  Low from the first ``core_clk`` edge of a core
                                reset. A packet being sent is cut off without
                                ``txN_tlast``
``reg_ack``                     Low from the first ``reg_clk`` edge of a register
                                reset. During a core reset it rises for no access,
                                and one already high falls and stays low until
                                ``reg_req`` falls (section 9.6)
``reg_rdata``                   0 after a register reset. Kept through a core reset
``mbist_done``, ``mbist_fail``  Low during a core reset
==============================  ====================================================

A transfer offered in the first cycle after a reset is released waits, and is
taken as soon as the logic behind the port leaves reset. ``reg_req`` raised in
the first ``reg_clk`` cycle after ``reg_rst_n`` rises is taken when the
``reg_clk`` side's synchronizer releases, two cycles later.

2.3 Reset length
----------------

A reset must last until the other clock domain has seen it and acted on it, and
until the requester has dropped ``reg_req``. The slower clock, ``reg_clk``,
sets the length. The steps below are counted in ``reg_clk`` cycles.

======  ============================================================
Cycles  Step
======  ============================================================
1       The pin changes between edges, so the first edge can come a
        cycle later
2       The other domain's two-stage synchronizer passes it on
1       The ``reg_clk`` side withdraws a request, clears its
        acknowledge synchronizer and drops ``reg_ack``
4       Needed
======  ============================================================

The ``core_clk`` side needs the same four steps in its own cycles (2.7 ns),
and the core reset reaches every pipe register within five ``core_clk`` cycles
(3.4 ns), both well inside one ``reg_clk`` cycle. A requester that drops
``reg_req`` from a register on the second ``reg_clk`` edge after it sees
``reg_rst_n`` finishes within three cycles, in parallel with the steps above.

Each reset must therefore be asserted for at least 8 ``reg_clk`` cycles
(40 ns), twice the four needed, alone or together with the other. In shift mode
the tester holds both resets released.

2.4 Modes
---------

The modes below are set by static test inputs. ``test_mode``, ``scan_en`` and
``mbist_en`` are never registered.

===========  ==============================================================
Mode         Test inputs
===========  ==============================================================
``func``     ``test_mode = 0``, ``scan_en = 0``, ``mbist_en = 0``
``shift``    ``test_mode = 1``, ``scan_en = 1``, both clocks at 100 MHz
``mbist``    ``mbist_en = 1``, ``test_mode = 0``, ``scan_en = 0``, memory
             BIST at the 678 ps clock
===========  ==============================================================

3. Top ports
============

The top's ports are listed below. ``N`` is 0 to 3. Stream ports of pipes 0
and 1 are on the west edge, those of pipes 2 and 3 on the east edge, and the
rest on the south edge.

=========================  =====  ==========  ===============================
Port                       Dir    Clock       Description
=========================  =====  ==========  ===============================
``core_clk``               in     --          Core clock
``core_rst_n``             in     --          Core reset, active low
``reg_clk``                in     --          Register port clock
``reg_rst_n``              in     --          Register port reset, active low
``rxN_tdata[511:0]``       in     core_clk    MAC stream data
``rxN_tkeep[63:0]``        in     core_clk    Byte enables
``rxN_tlast``              in     core_clk    Last beat of a packet
``rxN_tuser[15:0]``        in     core_clk    MAC status (section 6.1)
``rxN_tvalid``             in     core_clk    Beat valid
``rxN_tready``             out    core_clk    Beat accepted
``txN_tdata[511:0]``       out    core_clk    Classifier stream data
``txN_tkeep[63:0]``        out    core_clk    Byte enables
``txN_tlast``              out    core_clk    Last beat of a packet
``txN_tuser[47:0]``        out    core_clk    Action and status (section 6.2)
``txN_tvalid``             out    core_clk    Beat valid
``txN_tready``             in     core_clk    Beat accepted
``reg_req``                in     reg_clk     Register request
``reg_write``              in     reg_clk     1 for a write
``reg_addr[15:0]``         in     reg_clk     Word address
``reg_wdata[31:0]``        in     reg_clk     Write data
``reg_ack``                out    reg_clk     Register acknowledge
``reg_rdata[31:0]``        out    reg_clk     Read data, valid with ``reg_ack``
``test_mode``              in     static      Test mode
``scan_en``                in     static      Scan shift enable
``scan_in[35:0]``          in     tester      Chain inputs. Bits 8N+7 to 8N
                                              feed pipe N, bits 35 to 32 the
                                              top's own chains
``scan_out[35:0]``         out    tester      Chain outputs, numbered as
                                              ``scan_in``
``mbist_en``               in     static      Memory BIST mode
``mbist_done``             out    core_clk    Every BIST controller finished
``mbist_fail``             out    core_clk    Any macro failed
=========================  =====  ==========  ===============================

Streams follow AXI4-Stream. A beat moves when ``tvalid`` and ``tready`` are
both high. ``tkeep`` is contiguous from byte 0, and all ones on every beat but
the last. Byte 0 of a packet is ``tdata[7:0]`` of its first beat.

3.1 Port timing
---------------

The top's port budgets are given below. They count from the mean clock arrival
at the registers, every minimum delay is 0, and every port is driven by
``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.

==========================  =====  =========  ===========
Ports                       Dir    Clock      Budget (ps)
==========================  =====  =========  ===========
``rxN`` stream inputs       in     core_clk   305
``rxN_tready``              out    core_clk   305
``txN`` stream outputs      out    core_clk   270
``txN_tready``              in     core_clk   270
Register port inputs        in     reg_clk    2,500
Register port outputs       out    reg_clk    2,500
==========================  =====  =========  ===========

Stream inputs and outputs are ``tdata``, ``tkeep``, ``tlast``, ``tuser`` and
``tvalid``. Register port inputs are ``reg_req``, ``reg_write``, ``reg_addr``
and ``reg_wdata``, and its outputs ``reg_ack`` and ``reg_rdata``.

The streams pass the top through port buffers only, so the pipe's ingress and
egress registers are the only registers between a die pin and the pipe.

4. Pipe ports
=============

The ports of ``tte_pipe`` are listed below. Stream ports are on the outer long
edge, all others on the inner long edge.

============================  =====  ======================================
Port                          Dir    Description
============================  =====  ======================================
``core_clk``                  in     Core clock
``core_rst_n``                in     Reset, synchronous to ``core_clk``
``rx_tdata[511:0]`` ...       in     MAC stream, as ``rxN_*`` of the top
``rx_tready``                 out
``tx_tdata[511:0]`` ...       out    Classifier stream, as ``txN_*``
``tx_tready``                 in
``lk_req_valid``              out    Lookup request
``lk_req_key[165:0]``         out    Key (section 7.1)
``lk_req_hash[32:0]``         out    Hash of the key (section 7.3)
``lk_req_credit``             in     One pulse for each credit returned
``lk_rsp_valid``              in     Lookup response
``lk_rsp_hit``                in     Key found
``lk_rsp_action[31:0]``       in     Action of the entry found, else 0
``lk_rsp_error``              in     Parity error or conflicting hits
``cfg_valid``                 in     Configuration write
``cfg_addr[7:0]``             in     Configuration word address
``cfg_wdata[31:0]``           in     Configuration data
``ev_pkt``                    out    Event pulses (section 9.3)
``ev_decap``                  out
``ev_miss``                   out
``ev_bypass``                 out
``ev_malformed``              out
``ev_csum_bad``               out
``ev_lookup_error``           out
``test_mode``                 in     Static test controls
``scan_en``                   in
``scan_in[7:0]``              in     Chain inputs
``scan_out[7:0]``             out    Chain outputs, tied low in the RTL
``mbist_en``                  in     Memory BIST mode
``mbist_done``                out    BIST finished
``mbist_fail``                out    Any of the ten macros failed
``mbist_result[9:0]``         out    Fail flag of each macro
============================  =====  ======================================

Lookup, configuration and event ports are registered on both sides of the
boundary. Stream ports are registered once, inside the pipe, by register
slices with a two-entry skid buffer.

4.1 Port budgets
----------------

A stream budget of the pipe is the top's budget (section 3.1) plus what lies
between the die pin and the pipe's pin: the top's port buffer, the channel wire,
and an allowance for the difference between the clock arrival at the pipe's
port registers and the top's mean. The buffer delay is that of
``BUFx4_ASAP7_75t_R`` at SS driving 2.5 fF, read from its Liberty table (42 ps,
taken as 45). The channel wire is at most 16 um on M4 (2 ps). The clock
allowance is 10 ps. Ports registered on both sides get half the period each.
Minimum delays are 0. The sums, rounded up to 5 ps, are given below.

===================================  =====  =========  ======  =========
Ports                                Dir    Top (ps)   Added   Pipe (ps)
===================================  =====  =========  ======  =========
``rx_*``                             in     305        57      365
``rx_tready``                        out    305        57      365
``tx_*``                             out    270        57      330
``tx_tready``                        in     270        57      330
Lookup, configuration, events, BIST  both   --         --      339
===================================  =====  =========  ======  =========

The pipe then keeps 293 ps (678 - 20 - 365) from an ``rx`` pin to its ingress
register, and 328 ps from its egress register to a ``tx`` pin, enough for its
own port buffer and the register's setup or clock-to-output delay.

5. Packet processing
====================

5.1 Outer headers
-----------------

The lane recognises the headers below, in this order. Offsets are from byte 0
of the packet.

* Ethernet, with up to two VLAN tags (TPID 0x8100 or 0x88A8). A third tag ends
  parsing as not tunneled.
* Outer IPv4 (EtherType 0x0800) or IPv6 (0x86DD). An IPv6 Fragment header
  (next header 44) marks a fragment, and any other IPv6 extension header ends
  parsing. A packet with such a header behind its outer IPv6 header is not a
  tunnel, and the L4 check behind such a header, outer or inner, is ``NONE``.
* UDP (protocol 17) to the VXLAN port (default 4789) or the Geneve port
  (default 6081), GRE (protocol 47), or IP-in-IP (protocol 4 carries IPv4,
  41 carries IPv6).

The tunnel header is VXLAN (8 bytes, the I flag must be set), Geneve
(8 bytes plus options, version 0), GRE (4 bytes plus 4 for each of the C, K
and S flags, version 0, R flag clear) or nothing for IP-in-IP.

5.2 Results
-----------

Each packet gets one result code. Faults are taken in parsing order, and the
first one decides. The codes are listed below.

====  ==================  ==================================================
Code  Name                Meaning and forwarding
====  ==================  ==================================================
0     ``BYPASS``          Not a tunnel packet. Forwarded unchanged
1     ``DECAP``           Hit. Outer header removed, action in ``tx_tuser``
2     ``HIT_KEPT``        Hit, inner protocol not Ethernet, IPv4 or IPv6.
                          Forwarded unchanged with the action
3     ``MISS``            No entry. Forwarded unchanged
4     ``NOT_LOCAL``       Outer destination matches no valid endpoint.
                          Forwarded unchanged, no lookup
5     ``MALFORMED``       Bad version, IHL below 5, VXLAN I flag clear,
                          GRE version or R flag, or a frame that ends
                          at or before the end of the tunnel header.
                          Forwarded unchanged
6     ``LONG_HEADER``     Tunnel header ends beyond byte 128. Forwarded
                          unchanged, no lookup
7     ``FRAGMENT``        Outer IPv4 MF set or offset nonzero, or an outer
                          IPv6 Fragment header. Forwarded unchanged, no lookup
8     ``LOOKUP_ERROR``    Parity error or hits with different actions.
                          Forwarded unchanged, action 0
====  ==================  ==================================================

5.3 Removal of the outer header
-------------------------------

On a hit the inner protocol selects what is removed.

* Inner Ethernet (VXLAN, Geneve or GRE with protocol 0x6558): bytes 0 up to
  the inner Ethernet header are removed. The inner Ethernet header may carry
  up to two VLAN tags, skipped as in the outer header. After a third tag the
  inner checks are ``NONE``.
* Inner IPv4 or IPv6 (IP-in-IP, Geneve or GRE with 0x0800 or 0x86DD): the outer
  Ethernet header and its VLAN tags are kept, the bytes from the outer IP header
  up to the inner IP header are removed, and the last EtherType is rewritten to
  0x0800 or 0x86DD.
* Any other inner protocol: the packet is forwarded unchanged (``HIT_KEPT``).

5.4 Checksums
-------------

Four checks are reported, each as a two-bit status.

====  ===============  ========================================================
Code  Name             Meaning
====  ===============  ========================================================
0     ``NONE``         The packet has no such checksum (IPv6 header, UDP
                       checksum 0, GRE without C, IP-in-IP outer L4)
1     ``GOOD``         Checked and correct
2     ``BAD``          Checked and wrong, or, for an L4 check, the frame
                       ends before the IP packet does
3     ``NOT_CHECKED``  Present, but not checked (section 5.5)
====  ===============  ========================================================

The outer IP check is the outer IPv4 header checksum. The outer L4 check is the
UDP, TCP or GRE checksum carried by the outer IP packet. The inner checks are
the inner IPv4 header checksum and the inner TCP or UDP checksum, and are
reported for every packet whose tunnel header is complete. An IPv4 header
check, outer or inner, covers the header alone. L4 sums cover the
pseudo-header and exactly the bytes of the IP packet as its total length
(IPv4) or payload length (IPv6) gives. Bytes after the end of the IP packet
(Ethernet padding) are excluded.

5.5 Limits of the 128-byte window
---------------------------------

A lane sees bytes 0 to 127 only. An IPv4 header check is made only when the
header ends at byte 128 or earlier. An L4 check is made only when the first
eight bytes of the L4 header lie within bytes 0 to 127. Otherwise the status is
``NOT_CHECKED``, and the packet is still decapsulated on a hit. The L4 check of
any fragment, outer or inner, is ``NOT_CHECKED``.

5.6 Fragments
-------------

A fragment's L4 sum cannot be checked, because its L4 header and payload are
spread over several packets, and an outer fragment cannot be decapsulated,
because only its first fragment carries the tunnel header. The checks of
fragments are given below. An IPv4 packet is a fragment when MF is set or the
offset is nonzero, and an IPv6 packet when its next header is a Fragment header.

===================  ==============  =========  ===========  ========  ===========
Packet               Result          Outer IP   Outer L4     Inner IP  Inner L4
===================  ==============  =========  ===========  ========  ===========
Outer IPv4 fragment  ``FRAGMENT``    checked    NOT_CHECKED  NONE      NONE
Outer IPv6 fragment  ``FRAGMENT``    NONE       NOT_CHECKED  NONE      NONE
Inner IPv4 fragment  as any tunnel   checked    checked      checked   NOT_CHECKED
Inner IPv6 fragment  as any tunnel   checked    checked      NONE      NOT_CHECKED
===================  ==============  =========  ===========  ========  ===========

"Checked" means the status of section 5.4, subject to section 5.5. An inner
fragment is looked up and decapsulated like any other tunnel packet.

5.7 Forwarding
--------------

Each pipe forwards packets cut-through and in the order in which they arrive.
A packet's first beat leaves only when its lookup response has arrived, or,
for a packet that needs no lookup, when its lane result has, and never before
the last beat of the packet ahead of it. Later beats follow as they arrive, at
most one a cycle. A packet is never stored whole, so the checks and the frame
error are known only with its last beat (section 6.2). The four ports are
independent of one another.

5.8 Cut and unusual headers
---------------------------

The cases below are settled as follows. Fields not named keep the rules of
sections 5.2 to 5.6.

==================================================  ==========================================
Case                                                Result and checks
==================================================  ==========================================
Frame ends before the EtherType or inside a tag     ``BYPASS``, all checks ``NONE``
Frame shorter than the minimum outer IP header,     ``MALFORMED``, tunnel type 0, outer IP
whatever its version and IHL                        ``BAD`` (IPv4) or ``NONE`` (IPv6), outer
                                                    L4 ``BAD``
EtherType 0x0800 with version other than 4, or IHL  ``MALFORMED``, outer IP ``BAD`` (IPv4) or
below 5 (0x86DD with version other than 6)          ``NONE`` (IPv6), outer L4 ``NONE``
Frame cut inside the IPv4 options, fragments        ``MALFORMED`` (not ``FRAGMENT``), outer IP
included                                            ``BAD``, outer L4 ``BAD``
UDP ports lie beyond the frame                      ``BYPASS``
Geneve version other than 0                         ``MALFORMED``, even where the options end
                                                    beyond byte 128
Frame of 128 bytes or less ends before a tunnel     ``MALFORMED`` (the frame end is found
header that would also end beyond byte 128          first)
Frame over 128 bytes ends at or before the end of   ``LONG_HEADER``, as the header's length
a tunnel header that ends beyond byte 128           alone decides (see below)
Frame ends before its IP packet                     The L4 check of that packet is ``BAD``,
                                                    except in a frame over 128 bytes whose L4
                                                    header lies beyond the window (section
                                                    5.5), where it is ``NOT_CHECKED``. It is
                                                    ``NONE`` where the packet carries no L4
                                                    checksum (UDP checksum 0, GRE without C,
                                                    IP-in-IP) and where the frame ends before
                                                    the GRE flags, but ``BAD`` for a UDP
                                                    header cut by the frame
IP packet shorter than the first eight bytes of     The L4 check of that packet is ``BAD``,
its L4 header, with the IP header within the        wherever the L4 header lies and whatever
window                                              the UDP checksum, because the lengths
                                                    alone decide it. GRE without C gives
                                                    ``NONE``
Tunnel header or inner packet beyond the end of     Read from the frame all the same
the outer IP packet
Frame ends inside the inner Ethernet header         Inner checks ``NONE``
Inner EtherType beyond byte 128                     Inner IP and inner L4 ``NOT_CHECKED``
Inner IP header cut by the frame, or with a wrong   Inner IP and inner L4 checks as the rows
version or IHL                                      for the outer IP header give them
Inner IPv4 or IPv6 header ends beyond byte 128      Inner IP ``NOT_CHECKED`` (IPv4) or
                                                    ``NONE`` (IPv6), inner L4 ``NOT_CHECKED``
                                                    whatever the protocol
VXLAN and Geneve ports set equal                    VXLAN is taken
Tunnel type field                                   Given for ``MALFORMED`` tunnel headers and
                                                    ``LONG_HEADER``, 0 for ``FRAGMENT`` and
                                                    for faults found before the tunnel header
Inner checks of ``LONG_HEADER`` and ``MALFORMED``   ``NONE``
==================================================  ==========================================

A lane sees only the first 128 bytes of a frame and learns whether the frame
goes on beyond them, not its length. The result leaves with the packet's first
beat (section 5.7), before a longer frame has ended, so a frame over 128 bytes
that is cut beyond the window is judged by its headers alone.

Bytes of ``tdata`` outside ``tkeep`` are undefined on the output stream.

6. Stream user fields
=====================

6.1 ``rx_tuser``
----------------

Bit 0 is the MAC's frame error flag, read on the last beat. Bits 15 to 1 are
reserved and ignored.

6.2 ``tx_tuser``
----------------

The layout of ``tx_tuser`` is given below. The same value is driven on every
beat of a packet, except that the check and error fields are zero until the
last beat.

=========  ================  ============================================
Bits       Field             Valid
=========  ================  ============================================
31:0       action            Every beat. 0 unless the result is ``DECAP``
                             or ``HIT_KEPT``
35:32      result            Every beat (section 5.2)
37:36      outer IP check    Last beat (section 5.4)
39:38      outer L4 check    Last beat
41:40      inner IP check    Last beat
43:42      inner L4 check    Last beat
44         frame error       Last beat, from ``rx_tuser[0]``
47:45      tunnel type       Every beat (section 7.1), 0 when none
=========  ================  ============================================

7. Shared table
===============

7.1 Key
-------

A key is 166 bits, laid out as follows.

=========  =====================================================
Bits       Field
=========  =====================================================
165:163    Tunnel type: 1 VXLAN, 2 Geneve, 3 GRE, 4 IP-in-IP
162:160    Local endpoint index (0 to 7)
159:128    VXLAN or Geneve VNI in bits 23:0, GRE key (0 without K),
           0 for IP-in-IP
127:0      Outer source address. IPv4 in bits 31:0, upper bits 0
=========  =====================================================

Addresses are taken in network order, so the first byte on the wire is the
most significant.

7.2 Entry
---------

An entry is 256 bits, stored as eight 32-bit words. Word ``i`` is bits
``32i+31`` to ``32i``. Bit 31 of each word is its parity bit, chosen so that
every word has even parity. The other 31 bits of words 0 to 7, taken in order,
form a 248-bit field ``D``.

=========  ==================================
Bits of D  Field
=========  ==================================
165:0      Key
197:166    Action
198        Valid
247:199    Zero
=========  ==================================

An all-zero entry is empty and has good parity.

7.3 Hash
--------

``hash[31:0]`` is the CRC-32C (polynomial 0x1EDC6F41, not reflected, initial
value 0, no final inversion) of the 21 bytes ``{2'b00, key}``, most significant
byte first. ``hash[32]`` is the XOR of the 166 key bits. Bit 32 selects the
bank half. Bits ``8w+7`` to ``8w`` are the row in way ``w``. The module
``tbl_hash`` computes it at both levels.

7.4 Organisation
----------------

Each of the four ways has two banks of 256 rows, one for each half. A lookup
reads its half in all four ways and compares the four stash entries in the same
cycle. An entry moves between ways only within its half.

7.5 Commands
------------

The insert engine (``tbl_insert``) runs one command at a time. It copies the
``COMMAND`` fields, ``KEY0`` to ``KEY5`` and ``ACTION`` when it accepts a
command, and while it runs nothing else writes the table, so the rows it has
read stay valid until it writes them. Each of its reads and writes takes one
bank cycle (section 10.3).

An insert of a key that is present, in a way or in the stash, rewrites the
action in place with one write and sets ``CMD_STATUS[9]``. An absent key is
written into an empty row among its four rows if there is one. Otherwise the
engine follows one path. The new key evicts the entry in its way-0 row. Each
evicted entry goes to an empty row among its rows in the other ways, the first
after its own way, or else evicts the entry in the first way after its own
whose row is not on the path. A key whose path reaches no empty row within
eight moves goes to the stash, even where another path exists.

A path that came back to a row would evict its entry twice, and written out it
would leave one entry in two rows and lose another (section 15).

The engine writes a path from the free end backwards, one row per bank cycle.
The last entry moved goes into the empty row first, each earlier entry goes
into the row that its successor has just been copied from, and the new key
goes into its own row last. Every entry is therefore held in at least one row
in every cycle, and an entry being moved is held for a while in two rows with
one action. ``CMD_STATUS[7:4]`` counts the entries moved.

A key that goes to the stash is written into a free stash entry, and
``CMD_STATUS[8]`` is set. With all four stash entries in use the command ends
with outcome 2 (table full) and changes nothing. The engine never moves an
entry between the stash and the ways, so an entry leaves the stash only when
it is deleted.

A delete clears the entry with one write (outcome 0), or finds no entry
(outcome 1). A search reports the entry in ``RESULT_ACTION`` and
``RESULT_LOC`` (outcome 0), or finds none (outcome 1). A read entry copies one
row or stash entry into ``RESULT_FLAGS``, ``RESULT_KEY0`` to ``RESULT_KEY5``
and ``RESULT_ACTION``.

7.6 Lookups during commands
---------------------------

Lookups and engine writes are ordered by the bank cycle in which the banks are
read or written. The arbiter never grants a lookup and an engine bank cycle on
one half in the same cycle, and a lookup reads its four ways and the stash in
one cycle. The outcome of each case is given below.

=============================  =============================================
Case                           Lookup result
=============================  =============================================
Insert of a new key            Miss before the bank cycle that writes the
                               key, hit with its action from then on
Insert of a present key        Old action before the write, new action from
                               the write on
Delete                         Hit before the write, miss from then on
Entry moved by another insert  Hit with its action in every cycle. While it
                               is held in two rows, both hits carry the same
                               action and count as one hit, not as a
                               ``LOOKUP_ERROR``
Two pipes, one key, one cycle  Both are granted, one after the other in
                               round-robin order, and get the same answer
                               unless an engine write to that entry falls
                               between their bank cycles
=============================  =============================================

Every write of a command is made before ``CMD_STATUS`` shows it finished, so
a lookup requested after that has been read sees the command's effect.

8. Lookup interface
===================

The pipe sends a request only while it holds a credit. It starts with none.
After the table clear that follows every core reset, the top returns four
credits to each pipe, and afterwards one for each granted request. A pipe holds
``rx_tready`` low until it has first held four credits.

The top returns each pipe's responses in the order of its requests. Without
contention a response is in the pipe's port register at most 11 cycles after
its request left the pipe's port register.

Each cycle the arbiter looks at the oldest request of each pipe, and grants up
to two of them on different halves, round robin between pipes. A pipe's later
requests wait behind its oldest, which keeps its responses in order. Requests
of different pipes are answered in the order of their grants.

9. Registers
============

9.1 Register port
-----------------

The register port is a four-phase handshake on ``reg_clk``. ``reg_req`` rises
with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, ``reg_ack`` rises
when the access is done (with ``reg_rdata`` valid for a read), ``reg_req``
falls, and ``reg_ack`` falls. Addresses are word addresses.

9.2 Register map
----------------

The registers are listed below. Unlisted addresses read 0 and ignore writes.

==============  ======  ==================  ==================================
Address         Access  Name                Fields
==============  ======  ==================  ==================================
0x0000          RO      ``ID``              0x54544531
0x0001          RO      ``STATUS``          [0] table ready, [1] command busy,
                                            [2] BIST done, [3] BIST fail,
                                            [6:4] stash entries in use
0x0008-0x000D   RW      ``KEY0``-``KEY5``   Command key, ``KEY0`` = key[31:0],
                                            ``KEY5`` [5:0] = key[165:160]
0x000E          RW      ``ACTION``          Command action
0x000F          WO      ``COMMAND``         [2:0] opcode: 1 insert, 2 delete,
                                            3 search, 4 read entry.
                                            For read entry: [10:3] row,
                                            [12:11] way, [13] half,
                                            [14] stash (then [4:3] index)
0x0010          RO      ``CMD_STATUS``      [0] busy, [3:1] outcome: 0 done,
                                            1 not found, 2 table full,
                                            3 rejected; [7:4] moves of the
                                            last insert, [8] placed in the
                                            stash, [9] existing entry updated
0x0011          RO      ``RESULT_ACTION``   Action found
0x0012          RO      ``RESULT_LOC``      [0] hit, [2:1] way, [3] half,
                                            [11:4] row, [12] in stash,
                                            [14:13] stash index
0x0013          RO      ``RESULT_FLAGS``    Read entry: [0] valid, [1] parity
                                            error
0x0018-0x001D   RO      ``RESULT_KEY0-5``   Read entry: key
0x0020          RO      ``MBIST_RESULT0``   Fail flags of macros 0 to 31
0x0021          RO      ``MBIST_RESULT1``   Fail flags of macros 32 to 47
0x0022          RO      ``LOOKUP_ERRORS``   Lookups with an error, wrapping
0x0100-0x011F   RO      Pipe counters       ``0x0100 + 8p + c`` (section 9.3).
                                            ``0x0100 + 8p + 7`` reads 0
0x1000-0x13FF   WO      Pipe configuration  [9:8] pipe, [7:0] ``cfg_addr``
0x1400-0x14FF   WO      Configuration, all  [7:0] ``cfg_addr``, to all pipes
==============  ======  ==================  ==================================

Macro numbers for BIST are ``10p + m`` for macro ``m`` of pipe ``p`` (0 to 7
payload, 8 and 9 metadata) and ``40 + 2w + h`` for the bank of way ``w`` and
half ``h``.

9.3 Pipe counters
-----------------

Each pipe has seven 32-bit wrapping counters, cleared by core reset and
counted from its event pulses: 0 packets received (``ev_pkt``), 1 decapsulated
(``ev_decap``), 2 misses (``ev_miss``), 3 bypassed (``ev_bypass``: results
``BYPASS``, ``HIT_KEPT``, ``NOT_LOCAL`` and ``FRAGMENT``), 4 malformed
(``ev_malformed``: ``MALFORMED`` and ``LONG_HEADER``), 5 any ``BAD`` check
(``ev_csum_bad``), 6 lookup errors (``ev_lookup_error``).

9.4 Pipe configuration
----------------------

The configuration words of a pipe are listed below. Configuration is
write-only.

==================  ==========================================================
``cfg_addr``        Contents
==================  ==========================================================
``8e`` to ``8e+3``  Endpoint ``e`` address, word 0 holding bits 31:0. An IPv4
                    address is in word 0
``8e+4``            Endpoint ``e`` control: [0] valid, [1] IPv6. Reset 0
0x40                VXLAN UDP port [15:0], reset 4789
0x41                Geneve UDP port [15:0], reset 6081
==================  ==========================================================

A configuration write has reached the pipe when ``reg_ack`` rises, so every
packet accepted after that uses the new value. At the pipe's ports, a write
taken with ``cfg_valid`` at one rising edge is used by every packet whose first
beat is taken at the second rising edge after it, or later.

Where two valid endpoints match the outer destination, the lowest index is
taken.

9.5 Commands through the register port
--------------------------------------

Registers can be read and written while a command runs. A ``COMMAND`` write
while ``CMD_STATUS[0]`` is 1 is rejected. It leaves the table, the stash and the running command alone, and
``CMD_STATUS`` reports outcome 3 from then until the next accepted command,
while its busy bit and bits 9 to 4 keep describing the running command. An
opcode other than 1 to 4 is ignored, also while a command runs, and does not
report outcome 3.

A core reset clears ``KEY0`` to ``KEY5`` and ``ACTION``, and a command that
needs them is rejected until they have been written again. An insert needs the
six ``KEY`` words and ``ACTION`` written since the last core reset, and a
delete or a search the six ``KEY`` words. A read entry takes its operands from
the ``COMMAND`` write alone. A command rejected for its operands starts
nothing and leaves the table and the stash alone. With no command running,
``CMD_STATUS`` then reads outcome 3 and busy 0 until the next accepted command.
This applies to a ``COMMAND`` write held across a core reset (section 9.6), to
one raised during the reset and to one written after it, so the all-zero key
enters the table only when ``KEY0`` to ``KEY5`` have been written as 0.

A command written during the table clear after a core reset, with its operands
written since the reset, is accepted, reads as busy, and runs when the clear
has finished. A core reset abandons a running command, and its outcome is lost.

A command may be repeated when its access was cut off by a register reset,
because the core may have carried it out (section 9.6). A repeated insert finds
the key present and rewrites its action, so the table holds one copy. A
repeated delete reports outcome 1, and a repeated search or read entry changes
nothing.

9.6 Register port across resets
-------------------------------

The two sides of the register port follow the rules below, so that an access
is acknowledged once, with the data of its own read, and a request starts at
most one command. Each rule was found necessary in the register port model
(section 15).

+------------------------------------------------------+--------------------------------+
| Rule                                                 | Reason                         |
+======================================================+================================+
| The ``reg_clk`` side sends a request to ``core_clk`` | Keeps the two handshakes in    |
| only while its synchronized acknowledge is low and   | step                           |
| it sees the core out of reset, and withdraws the     |                                |
| request when it takes the acknowledge. ``reg_ack``   |                                |
| then stays high until ``reg_req`` falls              |                                |
+------------------------------------------------------+--------------------------------+
| The held address and write data and the core's held  | The ``reg_clk`` side learns of |
| read data are never reset. ``reg_rdata`` is captured | a core reset two cycles late   |
| in a ``reg_clk`` register when the ``reg_clk`` side  | and may still take an          |
| takes the acknowledge                                | acknowledge given before it    |
+------------------------------------------------------+--------------------------------+
| While the ``reg_clk`` side sees the core in reset,   | A stale acknowledge would      |
| it holds its acknowledge synchronizer clear and      | otherwise complete the request |
| withdraws a request still out. It sends the request  | sent again                     |
| again when the core is out of reset, and the core    |                                |
| carries it out once                                  |                                |
+------------------------------------------------------+--------------------------------+
| ``reg_ack`` taken low by a core reset stays low      | Raising it again would         |
| until ``reg_req`` falls                              | acknowledge one access twice   |
+------------------------------------------------------+--------------------------------+
| While the ``core_clk`` side sees the register reset, | A command it has started must  |
| it holds its handshake clear. An access it has       | run to its end                 |
| already taken is finished                            |                                |
+------------------------------------------------------+--------------------------------+
| The requester drops ``reg_req`` while ``reg_rst_n``  | A request held through the     |
| is asserted                                          | reset would be sent again and  |
|                                                      | start its command twice        |
+------------------------------------------------------+--------------------------------+

10. Unit interfaces
===================

10.1 Lane result
----------------

``pipe_dispatch`` starts a lane with ``start``, the first 128 bytes of the
packet on ``hdr_data[1023:0]`` (byte ``i`` in bits ``8i+7`` to ``8i``),
``hdr_len[7:0]`` (the frame length, at most 128) and ``hdr_more`` (the frame is
longer than 128 bytes). A lane takes a start only while its ``ready`` is high.
It drops ``ready`` for ceil(``hdr_len`` / 16) cycles. Every lane gives its
result with a one-cycle ``res_valid`` a fixed number of cycles after the start,
so results leave the lanes in packet order. The result fields are listed below.

============================  ==================================================
Field                         Meaning
============================  ==================================================
``res_code[3:0]``             0 ``BYPASS``, 1 complete tunnel header (a lookup
                              candidate), 5 ``MALFORMED``, 6 ``LONG_HEADER``,
                              7 ``FRAGMENT``
``res_tunnel_type[2:0]``      As in the key, 0 when no tunnel was found
``res_vni[31:0]``             VNI or GRE key field of the key
``res_outer_src[127:0]``      Outer source address, as in the key
``res_outer_dst[127:0]``      Outer destination address, same layout
``res_outer_ipv6``            Outer header is IPv6
``res_strip_mode[1:0]``       0 none, 1 inner Ethernet, 2 inner IP
``res_strip_start[6:0]``      First byte removed: 0 for mode 1, the L2 length
                              for mode 2
``res_strip_len[7:0]``        Bytes removed, at most 128
``res_ethertype[15:0]``       EtherType written at ``res_strip_start`` - 2 in
                              mode 2
``res_outer_ip_check[1:0]``   Final outer IP status (section 5.4)
``res_inner_ip_check[1:0]``   Final inner IP status
``res_outer_l4_mode[1:0]``    0 ``NONE``, 1 to be checked, 2 ``BAD`` (the frame
                              ends before the L4 header does), 3
                              ``NOT_CHECKED``
``res_outer_l4_prefix``       [15:0] sum of the bytes before the L4 header
``res_outer_l4_pseudo``       [15:0] sum of the pseudo-header, 0 for GRE
``res_outer_ip_end``          [15:0] offset of the first byte after the IP
                              packet
``res_inner_l4_*``            The same four fields for the inner L4 check
============================  ==================================================

All sums are 16-bit one's-complement sums of big-endian words aligned to byte 0
of the packet (word ``j`` is bytes ``2j`` and ``2j+1``). An L4 header always
starts at an even offset. The pipe completes an L4 check as the sum of the
whole frame, less the prefix, less the bytes from the IP end to the end of the
frame, plus the pseudo-header. The bytes after the IP end are the Ethernet
padding of a short frame, which the L4 sum must not count. The check is
``GOOD`` when that sum is 0xFFFF or 0x0000, and ``BAD`` otherwise or when the
frame ends before the IP end.

10.2 Strip input
----------------

``pipe_strip`` takes the packet as buffered, on ``in_valid``, ``in_ready``,
``in_data[511:0]``, ``in_keep[63:0]``, ``in_last`` and ``in_user[47:0]``, with
``in_strip_mode``, ``in_strip_start``, ``in_strip_len`` and ``in_ethertype``
(section 10.1) held for every beat of the packet. It removes the segment,
rewrites the EtherType in mode 2, and gives the realigned packet on ``out_*``
to ``pipe_egress``. ``out_user`` is ``in_user`` of the input beat that
completes the output beat, so the last output beat carries the last input
beat's checks.

10.3 Insert engine and table
----------------------------

``tbl_insert`` asks for a bank cycle with ``ins_req`` held until
``ins_grant``. The request names ``ins_half``, ``ins_rows[31:0]`` (the row of
each way, as in the hash), and for a write ``ins_write``, ``ins_way[1:0]`` and
``ins_wdata[255:0]`` (an encoded entry). A read returns the four ways' entries
on ``ins_rsp_data[1023:0]`` (way ``w`` in bits ``256w+255`` to ``256w``) with
``ins_rsp_valid``, four cycles after the grant. The arbiter grants
at most one bank cycle in any 16 cycles, and during it no lookup uses that
half. ``tbl_stash`` shows its four entries (``stash_valid[3:0]``,
``stash_key[663:0]``, ``stash_action[127:0]``) and is written with
``stash_wr_en``, ``stash_wr_index[1:0]``, ``stash_wr_valid``,
``stash_wr_key[165:0]`` and ``stash_wr_action[31:0]``.

11. Performance
===============

11.1 Lookup latency
-------------------

A lookup returns within 11 cycles of leaving the pipe's port register, without
contention. The pipeline, given below, uses ten. The first placement showed
that a 166-bit compare and the banks' read data cannot cross the spine in one
cycle, so the compares take two cycles at the bank pins (run 004). One cycle
is kept for a wire stage. The lane checks measure this latency in every
testbench run, from the request port register to the response port register
of each pipe, and fail any lookup without contention that takes more than 11
cycles. On the current RTL every such lookup takes 10 cycles.

=====  ============================================  ==========================
Cycle  Register stage                                Place
=====  ============================================  ==========================
0      Pipe request port register                    Pipe, inner edge
1      ``tbl_port`` input register                   Spine, facing the pipe
2      Grant, key and hash registers                 Spine centre
3      Bank address and key registers (the macro     Bank pins
       samples the address)
4      Read data register                            Bank pins
5      Part compares, word parities and action       Bank pins
6      Hit and parity error                          Bank pins
7      Merge input register, with the stash result   Spine centre
8      Response register                             Spine centre
9      ``tbl_port`` response register                Spine, facing the pipe
10     Pipe response port register                   Pipe, inner edge
=====  ============================================  ==========================

11.2 Table capacity
-------------------

In the worst case every request falls on one half. The arbiter then grants one
lookup a cycle, and inserts take one cycle in 16, which leaves 0.9375 lookups a
cycle. A 400 Gb/s port carries 400 G / ((L + 20) x 8) frames a second for
frames of L bytes, counting preamble and gap. The lookups needed are given below
for the three frame sizes that the budgets use.

=========  ================  ==================  =================
Frame (B)  Per port (Mpps)   Lookups a cycle,    Lookups a cycle,
                             four ports          one port
=========  ================  ==================  =================
64         595.2             1.614               0.404
70         555.6             1.507               0.377
128        337.8             0.916               0.229
=========  ================  ==================  =================

Four ports need 4 x 337.84 M / 1.475 G = 0.916 lookups a cycle at 128-byte
frames, so tunneled line rate holds on all ports from 128-byte frames with 2.3%
to spare. Below that the table limits the rate, and ``rxN_tready`` applies
back-pressure. The line-rate run of the testbench prints
``FIGURE line_rate_pct P``, the frame rate carried on the slowest port as a
percentage of 400 Gb/s line rate at that frame size, with all four ports
offered back-to-back 128-byte tunneled frames, every frame a hit, and inserts at
their limit. The top's limits hold it at 100 or more.

11.3 Parse lanes
----------------

A lane is busy for ceil(min(L, 128) / 16) cycles a packet. Dispatch reserves a
lane in its last busy cycle, and a reserved lane starts two cycles after the
packet's first beat, so a lane takes busy + 2 cycles a packet and
``NUM_LANES`` lanes parse ``NUM_LANES`` / (busy + 2) headers a cycle. Eight key
slots, each held about 16 cycles from the first beat to the request, allow
0.5 packets a cycle. The rates at the planned six lanes and at the chosen
three are given below.

=========  ============  =========  =========  =================
Frame (B)  Busy cycles   6 lanes    3 lanes    Needed, one port
=========  ============  =========  =========  =================
64         4             1.0        0.5        0.404
70         5             0.86       0.43       0.377
128        8             0.6        0.3        0.229
=========  ============  =========  =========  =================

Three lanes give 3 / 7 = 0.43 headers a cycle from 70-byte frames against the
0.377 that line rate needs. At 64-byte frames the key slots bind first, at
0.5 a cycle. The line-rate run also measures one pipe alone at 70-byte frames.

11.4 Buffers and queues
-----------------------

A packet's first beat waits in the payload buffer for its lookup response. The
planned path from the first beat to the response is 30 cycles without
contention: 1 for the ingress register, 1 for the second beat, 1 for dispatch,
11 in the lane, 3 for the endpoint match, hash and request register, 11 for the
lookup and 2 to pair the response. Under contention a key can find 8 keys
queued and 4 in flight ahead of it, and a pipe is granted at least
0.9375 / 4 = 0.234 lookups a cycle, which adds 12 / 0.234 = 51 cycles. The
sizes that follow are given below.

=================  ==================  =====================================
Store              Size                Sized for
=================  ==================  =====================================
Skid buffers       2 beats each        A registered ``tready`` loses no beat
Payload buffer     128 beats (8 x      81 beats of the worst wait at one
                   ``128x64``)         beat a cycle, and 47 beats of
                                       ``tx_tready`` back-pressure
Metadata buffer    32 packets (2 x     At most 19 packets in flight (81
                   ``32x46``)          cycles at 0.229 packets a cycle)
Key queue          8 keys              Bursts of short frames while the
                                       credits are out
Credits, top FIFO  4 per pipe          A credit loop of 5 cycles at up to
                                       0.8 requests a cycle, twice the 0.404
                                       that 64-byte frames need
Stash              4 entries           Keys whose path reaches no empty row
                                       within eight moves
=================  ==================  =====================================

``rx_tready`` counts free payload, metadata, lane and key-queue space, less
the beats in flight, so no store can overflow, and a smaller store only lowers
the rate.

12. Test
========

12.1 Scan
---------

Scan is full. Every flip-flop is in a chain except the stages of the
synchronizers (``tte_sync`` and ``tte_reset_sync``). Each pipe has eight chains,
on ``scan_in[7:0]`` and ``scan_out[7:0]``, and the top has four, on bits 35 to
32 of its own pins. Every chain holds flip-flops of one clock domain only. The
top's chains 32 to 34 hold its ``core_clk`` flip-flops and chain 35 its
``reg_clk`` flip-flops. Chains are balanced within a level and are stitched by
location after global placement. No chain ends on the first stage of a
synchronizer.

Flip-flops are mapped to the ``DFFHQN`` family and swapped to ``SDFHx1`` after
the floorplan. The outline is sized, and synthesis is timed, with the scan
flop's area and setup (``SDFHx1`` is 1.35 um wide against 1.08 um for
``DFFHQNx1``), because the swap comes after the floorplan. ``SDFHx1`` has only
an inverted output, so every stage of a chain inverts and patterns allow for
it.

In shift mode both clocks run at 100 MHz from the tester, ``scan_en`` and
``test_mode`` are 1, and both resets are held released. Clock gates are
``ICGx1`` cells behind a wrapper, with their test enable on ``scan_en``.

12.2 Memory BIST
----------------

Memory BIST covers all 48 macros through a multiplexer in each macro wrapper.
The controllers run March C- with a solid data background, taking the elements
up w0, up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0) and up r0. They
start when ``core_rst_n`` is released with ``mbist_en`` at 1, and all run
together.

Each pipe reports its ten results on ``mbist_result``. The top keeps all 48 in
``MBIST_RESULT0`` and ``MBIST_RESULT1``, numbered as in section 9.2, raises
``mbist_done`` when every controller has finished, and raises ``mbist_fail`` if
any macro failed. The banks take the longest, 2,568 cycles (1.74 us). The
testbench allows 4,096 cycles. A macro's contents are all zero afterwards.

12.3 Clock gating
-----------------

A register that keeps its value while its enable is low is clocked through a
clock gate (``tte_clock_gate``) instead of feeding its output back through a
multiplexer. One gate serves all registers of one enable condition, and these
registers load on every edge of the gated clock. Free-running registers, the
valid flags of the pipeline stages and small control registers with a reset
(counters, pointers, BIST state) take ``core_clk`` directly.

The gate latches its enable while ``core_clk`` is low, and the gate's clock
arrives ahead of that of its registers. Every enable is therefore a few gates
from registers or comes straight from a port register at the top. No enable
holds ``core_rst_n``, because its budget of half a period (section 4.1) leaves
too little time at a gate, and registers with a synchronous reset keep the
free clock.

The pipe's flip-flops behind a clock gate are counted by unit in the table
below, from the synthesized netlist.

==================================  ======  ======  ======
Unit                                Flops   Gated   Share
==================================  ======  ======  ======
Parse lanes (``g_lane[*].u_lane``)   7,614   6,459   84.8%
``u_lookup``                         4,524   4,434   98.0%
``u_strip``                          2,910   2,904   99.8%
``u_egress``                         1,252   1,185   94.6%
``u_ingress``                        1,181   1,156   97.9%
``u_readout``                        1,159   1,103   95.2%
``u_dispatch``                       1,056   1,033   97.8%
``u_beat_sum``                         997     784   78.6%
``u_csum``                             454      64   14.1%
``u_result_select``                    432     431   99.8%
``u_buffer``                           135     128   94.8%
``u_mbist``                             40       0    0.0%
Pipe                                21,754  19,681   90.5%
==================================  ======  ======  ======

Most ungated flip-flops of ``u_csum`` and ``u_beat_sum`` are stages of their
sum trees and of the terms that travel beside them, which load on every
cycle. The gates of the strip, the egress register slice, the buffer flags,
the checksum unit, the beat sum, the dispatch length and the lookup's
configuration and response registers are listed below. The synthesized
netlist holds 221 clock gates.

==============  ===================  ===================================  =====
Unit            Gate                 Registers                            Flops
==============  ===================  ===================================  =====
``u_strip``     ``u_newest_gate``    Newest beat of the history             598
``u_strip``     ``u_middle_gate``    Middle beat                            582
``u_strip``     ``u_oldest_gate``    Oldest beat                            582
``u_strip``     ``u_coarse_gate``    Coarse shift stage                   1,142
``u_egress``    ``u_skid_gate``      Skid entry                             625
``u_egress``    ``u_output_gate``    ``tx_tdata``, ``tx_tuser``             560
``u_buffer``    ``u_flag_gate``      Last-beat flags                        128
``u_csum``      ``u_tail_gate``      Outer and inner packet sums             32
``u_csum``      ``u_status_gate``    Status queue                            32
``u_beat_sum``  ``u_sum_gate``       Packet sum                              16
``u_dispatch``  ``u_length_gate``    Header length and continuation flag      9
``u_lookup``    ``u_cfg_gate``       Configuration address and data          40
``u_lookup``    ``u_response_gate``  Response port register                  34
==============  ===================  ===================================  =====

The newest beat of the strip loads on an accepted input beat (``in_valid`` from
the readout's output register while the coarse stage has room). The middle
beat, the oldest beat and the coarse stage load when the slots step while the
stage before them holds a beat. The skid entry of the egress loads only when a
beat arrives while ``tx_tready`` holds the output entry. The output entry loads
when it is free and a beat is waiting, so both egress gates take ``tx_tready``
within that port's budget (section 4.1). Its keep and last fields are reset to
0 and keep the free clock. The last-beat flags are clocked on every payload
write, and the write pointer selects the flag that changes. The packet sums of
the checksum unit load with each beat that leaves its sum trees, and its status
queue with each last beat, with the write pointer selecting the entry. The
packet sum of the beat sum loads with each beat that leaves its tree. The
header length of the dispatch loads when a header completes or takes its second
beat. The lookup's configuration register loads on ``cfg_valid`` and its
response register on ``lk_rsp_valid``, both straight from the top's port
registers.

In the 4,000 cycles of the peak workload (section 14.2) the enables that
follow the beats are high in 43% of the cycles, and in 16% over the whole run
of that test. The skid entry and the configuration register are not loaded
there.

13. Floorplan
=============

13.1 Pipe
---------

The pipe's outline is sized for 66% starting utilization, counted as standard
cells and macros over the core area, with every flip-flop at the scan flop's
area. The first estimate, given below, takes 0.12 um2 a cell and 12,000
flip-flops. It is recomputed from the first synthesis.

======================================================  ============
Item                                                    Area (um2)
======================================================  ============
70,000 cells at 0.12 um2                                8,400
Scan swap, 12,000 x (1.35 - 1.08) x 0.27                875
8 ``fakeregfile_128x64`` (8.36 x 33.6 um)               2,247
2 ``fakeregfile_32x46`` (6.08 x 16.8 um)                204
Total                                                   11,726
Core at 66%                                             17,767
======================================================  ============

At 1:1.6 that gives a core of 105.84 x 168.48 um (1,960 sites of 0.054 um by
624 rows of 0.27 um), 17,832 um2 and 65.8% utilization. The long edges face west and east.
Stream pins are on the outer long edge (rx above tx), and lookup,
configuration and test pins on the inner long edge near the end that faces the
top's horizontal centre line. The eight payload macros stand in two rows of
four, each macro with a pin channel of about 12 um on its west side, because
all its pins are on that edge in M4, and with a routing channel between the
rows. A row is 4 x (8.36 + 12) = 81.4 um wide. The metadata macros stand near
the lookup pins.

13.2 Top
--------

The spine holds the eight banks in two columns, the west one mirrored so that
both face a centre channel of 25 um. The spine is
2 x 33.25 + 25 + 3.5 = 95 um wide. Each column holds two banks against the
north core edge and two against the south core edge. The pipe stack is taller
than the bank stack, so this leaves a centre area of about 102 x 91 um between
the bank pairs at no cost in die area. The four lookup buses meet there, and
the ports, arbiter, stash, merge, insert engine, register file and BIST are
placed in it, each in a region of its own along the data flow. Each bank's
registers stand in the centre channel at its macro's pins. The first
placement had the banks around an 8 um gap on the centre line with the
register file at the south end, which left the table logic no room where the
buses meet and missed by 268 ps (run 004).

The pipes stand two on each side of the spine: ``u_pipe0`` north-west (MX),
``u_pipe1`` south-west (R0), ``u_pipe2`` north-east (R180) and ``u_pipe3``
south-east (MY), so that every pipe's lookup pins meet near the horizontal
centre line. The die-edge strips hold one port buffer for each stream pin,
which makes them wider than the 8 um plain channels between the pipes and
beside the spine. With the present pipe outline (129.49 x 206.28 um, run 054)
the die is 379.51 x 435.24 um. The derivation is in the implementation notes, section
1.3.

13.3 Pins and layers
--------------------

Partitions route signals on M1 to M5 and have their grid to M6, with M6 straps
as block pins. The top routes signals to M7. M8 and M9 carry power only.
Lookup buses reach the centre channel through the gap between banks and over
the banks on M6. The macros block M1 to M4, so no signal crosses them below
M5.

A pipe's outer edge carries 1,222 stream pins (595 rx, 627 tx). At two M4
tracks (0.096 um) a pin they take 117 um, 70% of the 168.48 um edge. Its inner
edge carries 317 pins in about 30 um. The top's west and east edges carry 2,444
stream pins each, 65% of their M4 tracks, and its south edge about 170 pins.

14. Clocks and power
====================

14.1 Clock distribution
-----------------------

``core_clk`` enters at the middle of the south edge and runs up the centre
channel. The top's tree drives the four pipes' clock pins, the banks and the
top's registers. It balances the pipes' internal insertion delay, taken from
their timing views, against the top's registers, so that the pipes' port
registers and the top's are clocked within the 10 ps allowance of section 4.1.
``reg_clk`` stays at the south end, where the register port is.

14.2 Power grid and IR drop
---------------------------

VDD and VSS bumps alternate on a 50 um grid over the whole outline, 8 by 9 on
the top, and are the only sources of the top's grid. Static IR drop is linear
in current, so the limit of 3% at 1.25 times peak power equals 2.4% at peak.
The drop is measured at the peak workload's power and is shared as 0.6% in the
partition and 1.8% at the top, which at the typical corner's 0.7 V are 4.2 mV
and 12.6 mV. The peak workload drives all four ports with back-to-back
minimum-size tunneled frames, every packet a hit, random payload, and inserts at
their limit. SLVT cells are at most 32% of the cells at each level.

14.3 SRAM power
---------------

SRAM power is taken from the figures below, at one access a cycle, and replaces
the fakeram Liberty power in run-time copies of those views. All SRAM power
figures are estimates.

=========================  ======  ============  ==============
Macro                      Count   mW each       mW in all
=========================  ======  ============  ==============
``fakeram7_256x256``       8       6             48
``fakeregfile_128x64``     32      2.5           80
``fakeregfile_32x46``      8       1             8
Total                      48                    136
=========================  ======  ============  ==============

A pipe's macros take 22 mW and the top's 48 mW.

14.4 Clock gating at the top
----------------------------

A group of the top's registers that loads on a condition and holds otherwise is
clocked through a clock gate (``tte_clock_gate``) whose enable is that
condition, or a wider one, joined with the unit's reset where the registers are
reset. The enable is low only in cycles in which the registers would hold
anyway, so gating changes no register's sequence. The gate's latch samples the
enable against the clock at the gate, which arrives ahead of the registers'
clock, so each enable is a short function of registers and mode pins. The test
enable of every gate is ``scan_en``.

Registers that load every cycle are not gated, because their next value can
differ from the present one in any cycle. These are the pipelines of the banks,
the stash, the merge and the lookup ports' responses, the arbiter's grant
registers and its copy of the insert engine's request, the event and read data
registers of ``tbl_regs``, and the BIST broadcast and result registers. Groups
of fewer than eight flip-flops keep their enable multiplexers, and so do the
arbiter's priority registers, which load in almost every cycle of the peak
workload. The queue pointers and counts of each lookup port (13 flip-flops) are
not gated either, because their load condition depends on the grant of the same
cycle, which would then have to reach a gate's latch.

The share of gated flip-flops in each unit, counted in the synthesized netlist,
is given below.

=====================================  =======  =======  =======
Unit                                   Flops    Gated    Share
=====================================  =======  =======  =======
Banks (``g_bank``, 8)                  4,312    3,376    78.3%
Lookup ports (``g_port``, 4)           3,384    3,184    94.1%
Merge (``u_merge``)                    1,482    1,368    92.3%
Stash (``u_stash``)                    1,171    920      78.6%
Arbiter (``u_arbiter``)                1,061    920      86.7%
Counters (``u_regs.u_counters``)       958      928      96.9%
Insert engine (``u_insert``)           945      866      91.6%
Registers (rest of ``u_regs``)         511      415      81.2%
BIST (``u_mbist``)                     88       17       19.3%
Table clear (``u_init``)               10       9        90.0%
Reset synchronizers                    4        0        0%
Total                                  13,926   12,003   86.2%
=====================================  =======  =======  =======

The gates of the counters, the insert engine's sequence, the BIST sequence and
the table clear take their enables as follows:

* Each of the 28 pipe counters (section 9.3) has a gate of its own, enabled by
  its event register in ``tbl_regs_counters`` or by reset. The lookup error
  counter's gate is enabled by a nonzero registered error count or by reset. In
  the peak workload the packet and decapsulation counters are clocked in 43% of
  cycles and the other counters in none.
* The insert engine's command sequence (state, phase, command status, request,
  way, row, depth and walk registers and ``res_flags``, 55 flip-flops) shares
  one gate. It is enabled when the state is not idle, when ``cmd_start`` from
  the register file is high, or in reset, which in the peak workload is 9% of
  cycles.
* The March C- element, address and drain registers of ``top_mbist``
  (17 flip-flops) are enabled while BIST runs or drains, and in reset. They take
  no clock in functional mode.
* The table clear's row counter and ``table_ready`` (9 flip-flops) are enabled
  until the clear ends, and in reset.

15. Protocol models
===================

The register port across both resets (section 9.6) and the insert engine's
moves against lookups (sections 7.5 and 7.6) are model-checked in Murphi with
``make -C murphi``. The register port model shows each rule of section 9.6 to
be needed. With any one of four of them taken out it finds a read completed
with cleared data, a second acknowledge, an acknowledge with no request out, or
one request starting two commands. The insert model, at three ways
of two rows with four keys, a one-entry stash and up to eight moves, found that
a path which returns to a row destroys an entry unless the step is rejected.
The Zakynthos-TTE protocol models document gives their sizes, what they leave
out, and each counterexample as a testbench case.

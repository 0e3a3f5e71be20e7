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

2. Clocks, resets and modes
===========================

The design has two clocks and two resets, listed below.

===============  ==========================================================
Name             Description
===============  ==========================================================
``core_clk``     678 ps in ``func`` and ``mbist``, 10 ns in ``shift``
``reg_clk``      5 ns in ``func`` and ``mbist``, 10 ns in ``shift``,
                 asynchronous to ``core_clk``
``core_rst_n``   Active low. Asserted asynchronously, released through a
                 synchronizer on ``core_clk``
``reg_rst_n``    Active low. Asserted asynchronously, released through a
                 synchronizer on ``reg_clk``
===============  ==========================================================

Behind the reset synchronizers every register is reset synchronously, because
no ASAP7 scan flip-flop has an asynchronous reset. Each reset is also carried
into the other clock domain through a synchronizer.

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

5. Packet processing
====================

5.1 Outer headers
-----------------

The lane recognises the headers below, in this order. Offsets are from byte 0
of the packet.

* Ethernet, with up to two VLAN tags (TPID 0x8100 or 0x88A8). A third tag ends
  parsing as not tunneled.
* Outer IPv4 (EtherType 0x0800) or IPv6 (0x86DD). IPv6 extension headers are
  not parsed, except that a Fragment header (next header 44) marks a fragment.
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
  the inner Ethernet header are removed.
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
2     ``BAD``          Checked and wrong, or the frame ends before the IP
                       packet does
3     ``NOT_CHECKED``  Present, but not checked (section 5.5)
====  ===============  ========================================================

The outer IP check is the outer IPv4 header checksum. The outer L4 check is the
UDP, TCP or GRE checksum carried by the outer IP packet. The inner checks are
the inner IPv4 header checksum and the inner TCP or UDP checksum, and are
reported for every packet whose tunnel header is complete. L4 sums cover the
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

8. Lookup interface
===================

The pipe sends a request only while it holds a credit. It starts with none.
After the table clear that follows every core reset, the top returns four
credits to each pipe, and afterwards one for each granted request. A pipe holds
``rx_tready`` low until it has first held four credits.

The top returns each pipe's responses in the order of its requests. Without
contention a response is in the pipe's port register at most 11 cycles after
its request left the pipe's port register.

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
0x0100-0x011F   RO      Pipe counters       ``0x0100 + 8p + c`` (section 9.3)
0x1000-0x13FF   WO      Pipe configuration  [9:8] pipe, [7:0] ``cfg_addr``
0x1400-0x14FF   WO      Configuration, all  [7:0] ``cfg_addr``, to all pipes
==============  ======  ==================  ==================================

A command written while one runs is rejected and changes nothing. Macro
numbers for BIST are ``10p + m`` for macro ``m`` of pipe ``p`` (0 to 7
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

===============  ============================================================
``cfg_addr``     Contents
===============  ============================================================
``8e`` to        Endpoint ``e`` address, word 0 holding bits 31:0. An IPv4
``8e+3``         address is in word 0
``8e+4``         Endpoint ``e`` control: [0] valid, [1] IPv6. Reset 0
0x40             VXLAN UDP port [15:0], reset 4789
0x41             Geneve UDP port [15:0], reset 6081
===============  ============================================================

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

==========================  ==================================================
Field                       Meaning
==========================  ==================================================
``res_code[3:0]``           0 ``BYPASS``, 1 complete tunnel header (a lookup
                            candidate), 5 ``MALFORMED``, 6 ``LONG_HEADER``,
                            7 ``FRAGMENT``
``res_tunnel_type[2:0]``    As in the key, 0 when no tunnel was found
``res_vni[31:0]``           VNI or GRE key field of the key
``res_outer_src[127:0]``    Outer source address, as in the key
``res_outer_dst[127:0]``    Outer destination address, same layout
``res_outer_ipv6``          Outer header is IPv6
``res_strip_mode[1:0]``     0 none, 1 inner Ethernet, 2 inner IP
``res_strip_start[6:0]``    First byte removed: 0 for mode 1, the L2 length
                            for mode 2
``res_strip_len[7:0]``      Bytes removed, at most 128
``res_ethertype[15:0]``     EtherType written at ``res_strip_start`` - 2 in
                            mode 2
``res_outer_ip_check[1:0]`` Final outer IP status (section 5.4)
``res_inner_ip_check[1:0]`` Final inner IP status
``res_outer_l4_mode[1:0]``  0 ``NONE``, 1 to be checked, 3 ``NOT_CHECKED``
``res_outer_l4_prefix``     [15:0] sum of the bytes before the L4 header
``res_outer_l4_pseudo``     [15:0] sum of the pseudo-header, 0 for GRE
``res_outer_ip_end``        [15:0] offset of the first byte after the IP
                            packet
``res_inner_l4_*``          The same four fields for the inner L4 check
==========================  ==================================================

All sums are 16-bit one's-complement sums of big-endian words aligned to byte 0
of the packet (word ``j`` is bytes ``2j`` and ``2j+1``). An L4 header always
starts at an even offset. The pipe completes an L4 check as the sum of the
whole frame, less the prefix, less the bytes from the IP end to the end of the
frame, plus the pseudo-header. The check is ``GOOD`` when that sum is 0xFFFF or
0x0000, and ``BAD`` otherwise or when the frame ends before the IP end.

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
``ins_rsp_valid``, a fixed number of cycles after the grant. The arbiter grants
at most one bank cycle in any 16 cycles, and during it no lookup uses that
half. ``tbl_stash`` shows its four entries (``stash_valid[3:0]``,
``stash_key[663:0]``, ``stash_action[127:0]``) and is written with
``stash_wr_en``, ``stash_wr_index[1:0]``, ``stash_wr_valid``,
``stash_wr_key[165:0]`` and ``stash_wr_action[31:0]``.

==============================================================================
Zakynthos-TTE interfaces
==============================================================================

1. Ports
========

Zakynthos-TTE is seen from outside through four receive streams from the MACs
(``rxN_*``), four transmit streams to the classifier (``txN_*``), a register
port on its own clock (``reg_*``) and static test pins. The streams run on
``core_clk`` and the register port on ``reg_clk``. Formats, fields, codes and
addresses are those of the Zakynthos-TTE specification and are cited here by
section. All cycle counts below are of the clock of the port concerned.

2. Receive streams
==================

2.1 Transfers
-------------

A beat is taken at a rising edge of ``core_clk`` at which ``rxN_tvalid`` and
``rxN_tready`` are both high. The MAC keeps ``rxN_tvalid`` high and the beat
unchanged until it is taken, as AXI4-Stream requires. A packet is a run of
beats ending with ``rxN_tlast``, and it may be of any length from one byte. Its
bytes and ``tkeep`` follow section 3 of the specification, and its frame error
is ``rxN_tuser[0]`` on the last beat (section 6.1). ``rxN_tvalid`` may fall
between the beats of a packet.

``rxN_tready`` comes from a register and does not depend on ``rxN_tvalid`` in
the same cycle. It is high while the pipe's buffers, lanes and key queue have
room for every beat that could still arrive, and it may fall in any cycle,
within a packet too. The pipe takes one beat a cycle for as long as it stays
high. The cycles below show a beat held over one low cycle of ``rxN_tready``.

=====  ===============  ===============  ===========================
Cycle  ``rxN_tvalid``   ``rxN_tready``   Beat taken
=====  ===============  ===============  ===========================
0      1 (beat A)       1                A
1      1 (beat B)       0                none, B held
2      1 (beat B)       1                B
3      1 (beat C)       1                C
=====  ===============  ===============  ===========================

2.2 Rate
--------

Each port takes one beat a cycle when the classifier takes one beat a cycle and
the table keeps up. Packets whose removal saves two beats take one cycle more
than they have beats, so back to back such packets of n beats are taken at n
beats in n + 1 cycles. Tunneled line rate holds on all four ports from 128-byte
frames, and on one port alone down to 64-byte frames (specification, sections
11.2 and 11.3). Below those sizes the table or the lanes set the rate, and
``rxN_tready`` holds the MAC back. No beat is dropped.

3. Transmit streams
===================

3.1 Transfers
-------------

The pipe raises ``txN_tvalid`` with a beat and keeps the beat, ``tkeep``,
``tlast`` and ``tuser``, unchanged until a rising edge at which ``txN_tready``
is high. ``txN_tvalid`` may fall between the beats of a packet when the next
beat has not yet arrived at the receive port, because packets are forwarded
cut-through. A decapsulated packet leaves in as many cycles as it arrived in
beats, and in one cycle more where the removal saves two beats, so each cycle
beyond its output beats is an idle cycle within or after the packet.
``txN_tuser`` follows section 6.2 of the specification: the action, result
and tunnel type on every beat, and the checks and frame error on the last.

A packet leaves its port in the order in which it arrived at the receive port
of the same number (specification, section 5.7). Its first beat leaves only
after its lookup response has arrived, so a packet that needs no lookup waits
behind one that does. The four ports keep no order among themselves.

A packet leaves unchanged, or with one segment removed (specification, section
5.3). A decapsulated packet is shorter than it arrived by
``res_strip_len`` bytes, and for an inner IP packet the last EtherType of the
kept Ethernet header is rewritten.

3.2 Back-pressure
-----------------

``txN_tready`` may be low for any number of cycles. The pipe keeps taking
receive beats into its payload buffer, which holds 128 beats, and lowers
``rxN_tready`` before the buffer or the metadata store can overflow. When
``txN_tready`` rises again, the held beat leaves at that edge and the buffered
beats follow at one received beat a cycle, with one more cycle for each packet
whose removal saves two beats. After a stall long enough to fill
the buffer, the beats that had already passed the buffer leave first, with the
gaps they had, and up to three idle cycles may fall within the first six cycles
while the read path behind the buffer restarts. No beat is lost, repeated or reordered
by a stall of any length. The cycles below show a one-cycle stall.

=====  ===============  ===============  ===========================
Cycle  ``txN_tvalid``   ``txN_tready``   Beat sent
=====  ===============  ===============  ===========================
0      1 (beat A)       1                A
1      1 (beat B)       0                none, B held
2      1 (beat B)       1                B
3      1 (beat C)       1                C
=====  ===============  ===============  ===========================

3.3 Latency
-----------

The latency of a packet is not fixed. Without contention for the table a
packet's first beat leaves about 35 cycles after it was taken. With
``txN_tready`` held high and the receive ports offered no more than line rate,
it leaves within 256 cycles, which a testbench can use as a watchdog.

4. Register port
================

4.1 Access
----------

An access is one four-phase handshake on ``reg_clk`` (specification, section
9.1). The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata``, and keeps them unchanged until it has seen ``reg_ack`` high. It
drops ``reg_req`` at any time after that, and may raise it for the next access
once it has seen ``reg_ack`` low. ``reg_req`` never falls before ``reg_ack``
has risen, except in a register reset. The cycles of a read are given below.

=======  ===========  ===========  ===========================================
Cycle    ``reg_req``  ``reg_ack``  Notes
=======  ===========  ===========  ===========================================
0        1            0            Address and write data valid
1 to k   1            0            Access crosses to ``core_clk`` and back
k+1      1            1            ``reg_rdata`` valid, and held until the
                                   next access is acknowledged
m        0            1            Requester drops ``reg_req``, ``m > k``
m+1      0            0            ``reg_ack`` falls one cycle after
                                   ``reg_req`` is seen low
m+2      1            0            The next access may start
=======  ===========  ===========  ===========================================

``reg_ack`` rises within 16 cycles of ``reg_req`` unless a core reset falls
inside the access. Writes take the same cycles as reads, and ``reg_rdata`` has
no meaning after a write.

4.2 Side effects
----------------

Reads have no side effects, and writes act as given below. Unlisted addresses
read 0 and ignore writes, and writes to read-only registers are ignored.

============================  ==================================================
Register                      Effect of a write
============================  ==================================================
``KEY0`` to ``KEY5``          Stored. A command copies them when it is accepted,
                              so a write during a command affects only the next
``ACTION``                    As ``KEY0`` to ``KEY5``
``COMMAND``                   Starts a command if none runs, else is rejected
                              (specification, section 9.5). An opcode other
                              than 1 to 4 is ignored
Pipe configuration            Written to the pipe named in the address. It has
                              reached the pipe when ``reg_ack`` rises
Configuration, all            As pipe configuration, to all four pipes
============================  ==================================================

Counters wrap at 2^32 and are not cleared by a read. ``LOOKUP_ERRORS`` counts
every lookup that returns an error, parity or conflicting hits, and wraps.

4.3 Commands
------------

A command is accepted by the ``COMMAND`` write. ``CMD_STATUS[0]`` and
``STATUS[1]`` read 1 from the acknowledge of that write until the command has
finished, and the outcome, moves and flags in ``CMD_STATUS`` and the
``RESULT_*`` registers are valid once both busy bits read 0. While a command runs,
``RESULT_*`` may show the previous command's values or the running one's. The
outcomes are given below.

==============================  ==========================  ============================
Command                         Outcome                     Other results
==============================  ==========================  ============================
Insert, key present             0, ``CMD_STATUS[9]`` = 1    Action rewritten in place
Insert, key absent              0                           ``CMD_STATUS[7:4]`` moves,
                                                            ``[8]`` if put in the
                                                            stash
Insert to a full stash          2                           Nothing changed
Delete                          0, or 1 if not found
Search                          0, or 1 if not found        ``RESULT_ACTION``,
                                                            ``RESULT_LOC``
Read entry                      0                           ``RESULT_FLAGS``,
                                                            ``RESULT_KEY*``,
                                                            ``RESULT_ACTION``
Rejected write                  3                           Running command
                                                            unaffected
==============================  ==========================  ============================

A command finishes within 4,096 ``core_clk`` cycles of being accepted, or of
the end of the table clear if it was accepted during one.

5. Where requests meet
======================

Requests can meet on one entry, one bank half, one register or one command
engine. The outcome of each case, or the statement that the order is free, is
given below.

+------------------------------------------+--------------------------------------+
| Case                                     | Outcome                              |
+==========================================+======================================+
| Lookup and an engine write to the same   | By bank cycle order (specification,  |
| entry                                    | section 7.6)                         |
+------------------------------------------+--------------------------------------+
| Lookups of one key from two pipes in one | Both granted, one after the other    |
| cycle                                    | (section 7.6)                        |
+------------------------------------------+--------------------------------------+
| Lookups of several pipes on one half in  | One granted a cycle, round robin.    |
| one cycle                                | The order among pipes is free, and   |
|                                          | each pipe's answers keep its order   |
+------------------------------------------+--------------------------------------+
| Lookup and an engine bank cycle on one   | The engine's cycle is granted, at    |
| half                                     | most one in 16 cycles, and the       |
|                                          | lookup waits                         |
+------------------------------------------+--------------------------------------+
| Entry being moved, looked up             | Hit with its action in every cycle   |
+------------------------------------------+--------------------------------------+
| Register read while a command runs       | Served. ``STATUS[1]`` and            |
|                                          | ``CMD_STATUS[0]`` read 1             |
+------------------------------------------+--------------------------------------+
| ``COMMAND`` write while a command runs   | Rejected, outcome 3 (section 9.5).   |
|                                          | An opcode other than 1 to 4 is       |
|                                          | ignored, with no outcome 3           |
+------------------------------------------+--------------------------------------+
| ``KEY*`` or ``ACTION`` write while a     | Affects the next command only        |
| command runs                             |                                      |
+------------------------------------------+--------------------------------------+
| ``COMMAND`` write during the table clear | Accepted, busy, runs after the clear |
|                                          | once its operands have been written  |
|                                          | since the reset. Otherwise rejected, |
|                                          | outcome 3 (specification, section    |
|                                          | 9.5)                                 |
+------------------------------------------+--------------------------------------+
| Insert whose path reaches no empty row,  | Outcome 2, nothing changed           |
| with the stash full                      |                                      |
+------------------------------------------+--------------------------------------+
| Command repeated after ``reg_rst_n``     | Insert updates the key, one copy.    |
|                                          | Delete reports outcome 1 (section    |
|                                          | 9.5)                                 |
+------------------------------------------+--------------------------------------+
| Configuration write while packets flow   | Packets taken after ``reg_ack``      |
|                                          | rises use the new value. Packets in  |
|                                          | flight may use either                |
+------------------------------------------+--------------------------------------+
| Counter read while its event occurs      | Either count. The order is free      |
+------------------------------------------+--------------------------------------+
| Register access and core reset           | Section 6.2 below                    |
+------------------------------------------+--------------------------------------+
| Register access and register reset       | Section 6.3 below                    |
+------------------------------------------+--------------------------------------+

6. Resets at the ports
======================

6.1 Streams
-----------

Each reset's effect and minimum length are in sections 2.2 and 2.3 of the
specification. A core reset cuts a packet on both sides. A receive packet
partly taken is dropped and not forwarded, and after the reset the first beat
taken starts a new packet, so the MAC must restart its packet. A transmit
packet partly sent ends without ``txN_tlast``, and the classifier must drop it.
After the release ``rxN_tready`` stays low until the table clear has finished
and the pipe holds its credits, at most 300 cycles. A beat offered in the first
cycle after the release waits for ``rxN_tready``. A register reset does not
affect the streams.

6.2 Register port in a core reset
---------------------------------

The outcome of a core reset depends on where it falls in an access, as given
below. ``reg_clk`` sees the reset two or three cycles after ``core_rst_n`` is
asserted.

+--------------------------------------+------------------------------------------+
| Core reset seen                      | Outcome                                  |
+======================================+==========================================+
| Before ``reg_ack`` has risen         | The access waits and is carried out once |
|                                      | the core is out of reset. A read returns |
|                                      | the value after the reset. An insert,    |
|                                      | delete or search is rejected with        |
|                                      | outcome 3, because the reset has cleared |
|                                      | its operands (specification, section     |
|                                      | 9.5). A read entry runs after the table  |
|                                      | clear                                    |
+--------------------------------------+------------------------------------------+
| After ``reg_ack`` has risen, with    | ``reg_ack`` falls and stays low until    |
| ``reg_req`` still high               | ``reg_req`` falls. The access is         |
|                                      | complete and ``reg_rdata`` holds its     |
|                                      | data                                     |
+--------------------------------------+------------------------------------------+
| After ``reg_req`` has fallen         | ``reg_ack`` falls. The access is         |
|                                      | complete                                 |
+--------------------------------------+------------------------------------------+

Either way ``reg_ack`` rises once for an access, and a read returns the data of
its own read.

6.3 Register port in a register reset
-------------------------------------

The requester drops ``reg_req`` while ``reg_rst_n`` is asserted. ``reg_ack``
and ``reg_rdata`` are 0 from the first ``reg_clk`` edge of the reset. An access
cut off by the reset may or may not have been carried out by the core, and
which is free. The requester repeats it after the release, and a repeated
command has the outcome of section 9.5 of the specification. ``reg_req`` may
rise in the first cycle after the release, and the access is taken two cycles
later.

7. Order of results
===================

The results of the design come in the orders given below.

==================================  =========================================
Results                             Order
==================================  =========================================
Packets on one transmit port        Arrival order on the receive port
Packets on different ports          Free
Lookup answers of one pipe          Request order
Register accesses                   One at a time, in request order
Commands                            One at a time. Each one's writes are
                                    made before ``CMD_STATUS[0]`` reads 0
Command against lookups             By bank cycle (specification, section
                                    7.6)
Counters against packets            A read requested after a packet's last
                                    beat has left includes that packet
==================================  =========================================

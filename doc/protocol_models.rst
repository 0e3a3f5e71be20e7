==============================================================================
Zakynthos-TTE protocol models
==============================================================================

1. Models
=========

Two parts of the design keep protocol state that a reset or a concurrent
request can catch half-way: the register port, whose handshake and commands
cross between ``reg_clk`` and ``core_clk`` and survive a reset of either, and
the insert engine, which reads rows, decides a cuckoo path and writes it back
while lookups run. Each is modelled in Murphi, at the smallest size at which
its requests collide, and checked with Rumur. The models are listed below.

==============  ==========================  ==========  =========  ==========
Model           Covers                      States      Run time   Result
==============  ==========================  ==========  =========  ==========
``regport.m``   Register port, commands     15,964      0.1 s      No error
                and both resets
``insert.m``    Insert engine moves         47,485      0.7 s      No error
                against lookups
==============  ==========================  ==========  =========  ==========

``make -C murphi`` generates both verifiers, compiles them with
``cc -O2 -mcx16``, runs them with four threads and fails if either finds an
error. The whole target takes about 5 s. ``make -C murphi faults`` runs each
model once more with one rule of the design taken out, and passes when the
model finds the fault. The verifiers and logs go to ``build/murphi``.

A model fails on a broken invariant, on an ``error`` statement, on a state from
which no rule changes anything (Murphi's deadlock), and on a state from which
its liveness property can no longer be reached. Fields that a state does not
use are undefined, so that states differing only in stale values are counted
once.

2. Register port model
======================

2.1 What it covers
------------------

The model holds a requester on ``reg_clk``, the ``reg_clk`` side of the port,
the ``core_clk`` side, the command engine and both resets. Every level that
crosses between the clocks passes a two-stage synchronizer, modelled as two
one-place stages that each copy their input at some later step. A level that
changes back before it is copied is lost, as a short pulse would be. A
receiving side treats each change of a synchronized level as a message, and a
change that its state does not expect is an error.

The requester raises ``reg_req`` for a read or a ``COMMAND`` write, waits for
``reg_ack``, may hold ``reg_req`` for any number of cycles after it, and then
waits for ``reg_ack`` to fall. The requester and the ``reg_clk`` side sample
each other once a cycle, so each sees every level the other holds for a cycle.

A reset may be asserted in any state, alone or with the other. Its own domain
clears at once, and the other domain sees it later, through its synchronizer.
The release waits until the other domain has seen the reset, which is what the
minimum reset length of the specification (section 2.3) guarantees. A rule that
stops further resets lets the liveness check ask whether everything finishes
once resets stop.

The model checks the following.

* ``reg_ack`` rises once for each access, and only while an access waits.
* A read completes with the data of its own read, never with cleared data or
  the data of an earlier access.
* One request starts at most one command.
* No side receives a handshake change that its state does not expect.
* Held address and data are defined whenever a request is out.
* The core carries out no access in either reset.
* With resets stopped, the requester, both sides and the command engine all
  return to idle.

2.2 Size and what it leaves out
-------------------------------

The model has one requester, two request tags, two kinds of access and one
command engine with a table clear. A read's data is the tag of the request that
produced it, which is enough to tell fresh data from stale or cleared data.

It leaves out addresses and register contents, the pipe configuration path,
what a command does to the table (the insert model covers that), the number of
cycles that each step takes (any order of steps is allowed that the sampling
rules permit), metastability beyond the lost pulse, and the test modes.

2.3 What was decided
--------------------

The model settled the rules of section 9.6 of the Zakynthos-TTE specification.
Its writer had to decide the following.

* The ``reg_clk`` side keeps its own state and runs a handshake of its own with
  the core. It sends a request only while its synchronized acknowledge is low
  and it sees the core out of reset, withdraws the request when it takes the
  acknowledge, and holds ``reg_ack`` until ``reg_req`` falls. A first version
  that passed ``reg_req`` straight through deadlocked after a core reset,
  because the requester had started a new access before the old one was
  cleared.
* The other domain's copy of each reset is a plain two-stage synchronizer, so
  the ``reg_clk`` side learns of a core reset late. The core's held read data
  is therefore not cleared by a core reset, and the held address and write
  data are never reset.
* A request still out when the ``reg_clk`` side sees a core reset is
  withdrawn, sent again after the reset and carried out once. A command so
  repeated finds the table cleared, because the reset abandoned the first. An
  insert, delete or search is then rejected, because the reset also cleared
  its operands (specification, section 9.5).
* ``reg_ack`` taken low by a core reset stays low until ``reg_req`` falls.
* A register reset clears the core's handshake once the core sees it, but an
  access the core has already taken is finished. A command may therefore run
  for a request that was cut off, and a repeated insert updates the key.
* A ``COMMAND`` write during the table clear is accepted and waits for the
  clear, so a command is never acknowledged and then lost. A command whose
  operands were cleared by the reset is rejected instead (specification,
  section 9.5).

2.4 Counterexamples
-------------------

Each rule of the design was taken out in turn. The faults found, all with a
single thread so that the trace is a shortest one, are given below.

==================  ======================  =====  ====================================
Target              Rule taken out          Steps  Fault found
==================  ======================  =====  ====================================
fault-reset-hold    Requester drops         17     A command completes, ``reg_rst_n``
                    ``reg_req`` in a               is asserted and released while the
                    register reset                 requester holds ``reg_req``, the
                                                   request is sent again and starts a
                                                   second command
fault-read-data     Held read data kept     11     The core is reset after its
                    through a core reset           acknowledge has crossed, and the
                                                   ``reg_clk`` side completes the read
                                                   with the cleared data
fault-reack         ``reg_ack`` stays low   16     A requester holds ``reg_req`` after
                    after a core reset             ``reg_ack``, a core reset drops
                                                   ``reg_ack``, and it rises again for
                                                   the same access when the reset ends
fault-ack-sync      Acknowledge             10     An acknowledge caught in the
                    synchronizer held              synchronizer before a core reset
                    clear in a core reset          arrives after the request has been
                                                   withdrawn. With the message check
                                                   relaxed, the same run completes the
                                                   request sent again with the stale
                                                   acknowledge and then carries it out
                                                   once more
==================  ======================  =====  ====================================

3. Insert engine model
======================

3.1 What it covers
------------------

The model holds one half of the table at three ways of two rows, a one-entry
stash and four keys, each with a fixed row in every way. Commands come one at
a time and are an insert of any key with either of two actions, or a delete of
any key. The engine updates a present key in place, writes an absent key into a
free row among its own, or builds a path. The model lets the path take its
steps in any order, up to eight moves, and give up at any point, which puts the
key in the stash or, with the stash full, ends the command as table full. The
design's engine follows one path and gives up only where that path reaches no
empty row within eight moves (specification, section 7.5). The model allows
more than that and covers that path among the others. Either way the engine
writes one row per bank cycle, from the free end backwards, rejecting any step
to a row already on the path.

Every key is looked up in every bank cycle, reading the three ways and the
stash at once, as section 7.6 of the specification states. The checks are as
follows.

* Ownership. A key that no command is working on is found exactly when its last
  acknowledged command left it present.
* Data. A hit returns the last acknowledged action of the key, or the action
  of the insert running on it.
* No lookup finds two different actions for one key.
* Order. A key under insert is missing only if it was absent before, and a key
  is found after an acknowledged insert and missing after an acknowledged
  delete.
* Between commands every key is held once at most.
* The engine always returns to idle.

The keys' rows, chosen so that keys 1, 2 and 3 can fill every row of key 0 and
a path can come back to way 0 row 0, are given below.

=====  =====  =====  =====
Key    Way 0  Way 1  Way 2
=====  =====  =====  =====
0      0      0      0
1      0      0      1
2      0      1      0
3      1      0      0
=====  =====  =====  =====

3.2 Size and what it leaves out
-------------------------------

Three ways are the fewest at which a path can come back to a row and still end
on a free one. With two ways every step of a path is forced, and a path that
returns to a row loops without reaching a free row. A run at two ways with the
rejection taken out found no fault, as expected, and is not kept as a target.

The model leaves out the other half and the fourth way, the lookup pipeline's
latency (a lookup reads its rows and the stash in one bank cycle), the spacing
of bank cycles (only their order matters), the search and read entry commands,
which write nothing, parity errors, the table clear and resets, and commands
written while one runs, which the register port model covers.

3.3 What was decided
--------------------

* The order of the steps is left free, so that the model covers the design's
  one path along with every other order, and the rejection rule is checked for
  each of them.
* The engine's reads are taken as current until it writes, because nothing
  else writes the table while a command runs.
* An entry held in two rows during a move carries one action in both, and the
  merge counts two hits with one action as one hit.
* The engine never moves an entry between the stash and the ways, so the
  moment at which the stash is compared cannot split a move.
* An insert of a present key rewrites it in place, in a way or in the stash,
  with one write.
* The new key is written last, after every entry on its path has been moved.

3.4 Counterexample
------------------

``make -C murphi fault-loop`` runs the model without the rejection of steps to
rows on the path. In 23 steps it finds a key lost. Keys 1, 3 and 2 are placed
in way 0 row 0, way 1 row 0 and way 2 row 0, which fills every row of key 0.
Inserting key 0 then takes the path way 0 row 0 (key 1), way 1 row 0 (key 3),
way 2 row 0 (key 2), back to way 0 row 0 (key 1 as read), and way 2 row 1,
which is free. The five writes are given below.

=====  ==================  ==========  ==========  ==========  ==========
Write  Row written         w0 r0       w1 r0       w2 r0       w2 r1
=====  ==================  ==========  ==========  ==========  ==========
--     before              1           3           2           --
1      w2 r1 with key 1    1           3           2           1
2      w0 r0 with key 2    2           3           2           1
3      w2 r0 with key 3    2           3           3           1
4      w1 r0 with key 1    2           1           3           1
5      w0 r0 with key 0    0           1           3           1
=====  ==================  ==========  ==========  ==========  ==========

After the fifth write key 2 is in no row and key 1 is in two, and the
ownership check fails. With the rejection, the step back to way 0 row 0 is not
taken.

4. Testbench cases
==================

Each counterexample becomes a case of the top-level testbench, run with a
requester that keeps the register port rules. The cases to add are given below.

====  ==================  ==============================================  ==============================================
Case  From                Stimulus                                        Expected
====  ==================  ==============================================  ==============================================
M1    fault-reset-hold    An insert is written and ``reg_rst_n`` is       ``reg_req`` is low throughout the reset. The
                          asserted for 40 ns in each ``reg_clk`` cycle    repeated insert is acknowledged once. A search
                          of the access, with the command both running    finds the key once with the second action, and
                          and finished. The requester drops               ``CMD_STATUS[9]`` is 1 when the first insert
                          ``reg_req`` and repeats the insert with a new   had run
                          action after the release
M2    fault-read-data     A read of ``ID`` with ``core_rst_n`` asserted   ``reg_ack`` rises once, and ``reg_rdata`` is
                          for 40 ns, starting in each ``core_clk``        0x54544531 when it does, never 0
                          cycle from the request to ``reg_ack``
M3    fault-reack         A requester that holds ``reg_req`` for 20       ``reg_ack`` falls during the reset and does not
                          ``reg_clk`` cycles after ``reg_ack``, with a    rise again before ``reg_req`` falls
                          40 ns core reset inside that time
M4    fault-ack-sync      Reads of ``KEY0`` to ``KEY5``, each holding a   Each access is acknowledged once. Each read
                          different value, back to back, with a 40 ns     returns its own register's value or 0 (read
                          core reset starting in each ``core_clk`` cycle  after the reset), never another register's
                          of one access
M5    fault-loop          Keys chosen with the hash so that three of      Every key stays found with its own action in
                          them fill the four rows of a fourth in one      every cycle, by traffic that looks all of them
                          half, and one of their own rows leads back to   up, and by a search of each after the insert.
                          a row of the fourth. The fourth is inserted     No lookup reports ``LOOKUP_ERROR``, and read
                          while traffic looks every key up                entry shows no key in two rows
====  ==================  ==============================================  ==============================================

The model's checks also belong in the testbench on every run that inserts or
deletes under traffic. A key that no command is working on must hit with its
acknowledged action, a key under insert must not miss once it has been seen to
hit, and ``LOOKUP_ERROR`` must not appear without an injected parity error.

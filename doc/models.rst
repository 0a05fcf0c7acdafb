Connection-table models
=======================

The connection tracker reads a bucket pair at an even edge, decides at E5 and writes the
pair back at E7, while the next two slots have already read the same words. Its ordering
and forwarding rules were model-checked in Murphi before the tracker RTL was written. There
are two models in ``formal/``, both reduced to one bucket pair of the d-left table (one
bucket in each sub-table, two ways each) that every flow hashes to.

* ``conn_table.m`` describes the operations and the messages between the requesters and
  the table, with no clock.
* ``track_pipe.m`` describes the tracker pipeline edge by edge, with the SRAM words, the
  write-back record and the operations between their read and their decision.

``make model`` (``make -C formal``) translates each model with rumur, compiles the C with
``gcc -std=c11 -O2 -mcx16`` and runs it into ``build/model/``. It also builds four variants,
each with one forwarding rule switched off by a constant, and fails unless every variant
gives a counterexample. The model checks run outside CI.

Common abstraction
------------------

An entry is empty, or holds a key flow or a software entry, and is either live or timed
out. Three key flows (a scalarset, so symmetric states are merged) give a full pair
together with software entries. A software entry is one that only a register write
installs, and no key ever matches it. Time is a tick that marks every stored copy of every
entry as timed out, so an entry refreshed after the last tick stays live and older ones
expire.

Each operation is served by one function, used both for the implementation's view and for
an atomic golden table:

* Key: clear every timed-out way of the pair, refresh the live entry of its flow if there
  is one (a connection hit), and otherwise, if the merge result asks for tracking, insert
  into the sub-table with fewer live entries (sub-table 0 on a tie) at its first way that
  is not live. When both buckets are full nothing is inserted.
* Sweep: clear every timed-out way.
* Register write: replace the whole addressed entry (with zero or a software entry), and
  nothing else.
* Register read: return the addressed entry.

The golden table applies every operation at its decision, in slot order. The main data
check is that the SRAM words, patched with the write-backs that are decided but not yet
written, always equal the golden table, and that every connection hit and every register
read equals the golden table's answer.

Message model
-------------

``conn_table.m`` has five requesters (three flow sources, the register port and the sweep
engine), each with one request outstanding and an inbox for one response. The table takes
requests in any order, so arbitration order is free. Up to two operations can be between
their read and their write-back. A read returns the SRAM words patched with every decided
write-back still on its way to the SRAM. Decisions are taken in read order, and each one
forwards its write-back to every younger operation that has already read (constant
``FORWARD``). Write-backs reach the SRAM in decision order, and a register write is
acknowledged only then.

Properties:

* ownership: at most one entry of each key flow in the SRAM words and in the golden table
* data: the verdict's connection hit and the register read data equal the golden table at
  the decision, and the SRAM plus pending write-backs equal the golden table in every state
* order: one response per request, of the kind the requester waits for, and a register
  write acknowledged only after its word is in the SRAM
* deadlock: rumur's stuttering deadlock check, and a liveness property that from every
  state a state with no request outstanding can be reached

Pipeline model
--------------

``track_pipe.m`` fires one rule per clock edge. An operation is chosen at its read edge
(E2), which stands for acceptance at E0 because nothing in S1 touches the table. At each
even edge the new slot reads the SRAM words, the previous slot's read data moves on to
its decision stage, and, with ``CANCEL_IN_RECORD``, the registered merge result removes a
cancelled insert from the youngest record entry. At each odd edge the oldest slot's
write-back is written (the merge result gating the insert), then the next slot decides
from its read data patched from the record, oldest entry first, and the record shifts by
one entry. An idle slot shifts in an empty entry. The tracker decides a key's insert from
its own data as if the merge result asked for tracking, and the merge result only acts
afterwards, as in the specification, section Pipeline.

The record holds ``RECORD_DEPTH`` = 2 write-backs, (W - 3) / 2 with the write at W = E7.
Register writes and sweeps enter the record like key write-backs when
``WRITERS_IN_RECORD`` is set. The properties are those of the message model, except that
the pipeline cannot stall, so liveness reduces to the pipeline draining.

Results
-------

The runs below are from ``make -C formal`` with four verifier threads (one for the
variants, so that their traces repeat). The whole target took 305 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Changed constant
     - States
     - Rules fired
     - Time
     - Result
   * - ``conn_table``
     -
     - 5,063,782
     - 24,690,907
     - 168 s
     - no error
   * - ``track_pipe``
     -
     - 2,072,726
     - 5,008,058
     - 65 s
     - no error
   * - ``conn_table_no_forward``
     - ``FORWARD`` false
     - 290
     - 624
     - 0 s
     - SRAM and pending write-backs differ from the table
   * - ``track_pipe_depth_1``
     - ``RECORD_DEPTH`` 1
     - 11,221
     - 20,076
     - 0 s
     - connection hit differs from the table
   * - ``track_pipe_no_cancel``
     - ``CANCEL_IN_RECORD`` false
     - 1,508
     - 2,456
     - 0 s
     - connection hit differs from the table
   * - ``track_pipe_writers_bypass``
     - ``WRITERS_IN_RECORD`` false
     - 1,720
     - 2,961
     - 0 s
     - SRAM and pending write-backs differ from the table

The expected-failure step was seen to fail on a bad input. With ``RECORD_DEPTH`` set
back to 2 under the depth-1 variant's name, the verifier found no error (the same 2,072,726
states, 122 s on one thread) and make stopped. A constant name that does not occur in the
model stops make when the variant's source is generated.

Counterexamples
---------------

Each variant shows what one forwarding rule buys. Slots are counted from the first key,
which is accepted at E0, so slot n is accepted at edge 2n.

* Without forwarding at the decision (message model), two new flows F and G read the empty
  pair one after the other. Both pick sub-table 0 way 0, and G's insert overwrites F. With
  forwarding G sees F and goes to sub-table 1 way 0.
* With a record of one entry, flow F is inserted by slot 0, slot 1 carries another key, and
  slot 2 carries F again. Slot 2 reads at edge 4, before slot 0's write at edge 7, and
  slot 0's record entry was shifted out when slot 1 decided, so slot 2 reports a miss. Had
  it asked for tracking it would have inserted F a second time, which is the duplicate of
  DR-1 in the design review.
* Without the cancel in the record, slot 0 carries a key of new flow F whose rule does not
  ask for tracking. The tracker records an insert, the merge result stops the write at W,
  but slot 1 (F again) still finds F in the record and reports a false connection hit.
* With register writes and sweeps outside the record, slot 0 is a register write that
  installs an entry in sub-table 0 way 0 and slot 1 is a key of another flow that reads the
  pair before that write. The key takes way 0 as free, its cancelled insert writes zero
  there at E9, and the register write is lost. This is DR-6 in the design review.

Decisions taken in the models
-----------------------------

The models fix these points, which the specification, section Pipeline, leaves open:

* Forwarding is per way. For each of the four ways the youngest record entry that wrote
  that way's bucket replaces the SRAM word.
* Expiry and tuple match are evaluated on the patched entry, at the decision. A bank's
  result flags computed at E4 are only valid for a way that no record entry overrides.
* A cancelled insert keeps its write enable and writes zero. The way it chose was free,
  either empty or holding a timed-out entry, and a timed-out entry must be cleared by the
  write-back anyway.
* A register write touches only its own way and clears no timed-out entry elsewhere. A
  register read returns the patched entry. A register read enters an empty record entry.
* The record shifts every slot, and an idle slot or a slot used by another bucket enters
  an empty entry.
* Hardware never checks a register write against the flows already in the pair, so a
  register write that installs a second entry of a live flow is a software error.

What the models leave out
-------------------------

* The state field (new, established and the originator direction), so there is one
  timeout. The state machine is per entry and is covered by the testbench.
* Other buckets and the hash functions. A slot used by another bucket is an idle slot.
* The 16-bit time stamp and its wrap. A tick times out all older entries at once.
* Register-port staging and the clock crossing. A register access is one 128-bit word in
  one slot.
* The init sweep, BIST, resets, credit and the verdict path.
* In the message model, more than two operations in flight. A first version with three
  operations, a three-level age and no symmetry reduction passed 171 million states in 31
  minutes without finishing. It was cut to two operations, a two-level age and symmetric
  flows.
* In the pipeline model, register accesses to sub-table 1, and time moving at odd edges.
  With register accesses to both sub-tables and ticks at every edge the run passed 12
  million states in 155 s without finishing. Ticks at even edges only, or two key flows
  instead of three, still left over 10 million states after 90 s, so register accesses
  were restricted to sub-table 0 as well. Ticks at even edges still fall between every
  read and its decision and between every decision and its write.

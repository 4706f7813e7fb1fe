Protocol models
===============

The freeze, queue, drain, abort and rewalk protocol is checked by two Murphi models in ``murphi/``, run by the Rumur model checker. The message model (``protocol.m``) treats the steer stage, the walker, the drain and the bank engine as units that exchange messages, so that any order of events between them is tried. The pipeline model (``pipeline.m``) steps the steer and bank-engine pipeline one clock cycle at a time with the walker and drain timing of the specification. Both are run outside CI:

.. code-block:: sh

   apt-get install -y rumur
   make model          # fixed design, every property must hold
   make model-faults   # the unfixed variants, each must stop on its property

Each model has a constant ``FAULT``. At 0 it describes the design with every fix below. Any other value puts back the earlier version of one rule, and ``make model-faults`` runs each such variant and requires the checker to stop on the property that shows the fault. The generated C is compiled with ``-O2 -mcx16``, and results go to ``build/murphi/`` (``MODEL_OUT``). A run that ends without a verdict within five minutes, or on any other property, fails.

Properties
----------

Both models check the same four classes of property.

=========== ==================================================================================
class       property
=========== ==================================================================================
ownership   an instrument holds at most one freeze slot; a freeze never meets a slot already
            held by the instrument (frozen, walked or draining); a walked instrument is frozen
data        once an instrument is open and nothing of it is in flight, its book equals every
            accepted update applied in arrival order; every level read by the walker equals
            the book as of the header's sequence number; the header's sequence number is the
            last one accepted before the freeze
order       deltas leave the queue in arrival order; every update reaches the book exactly
            once and in order (message model)
progress    every freeze can end with the walker idle (message model, checked as a Rumur
            liveness property); the drain ends within its bound and the walker is never held
            for ten cycles in a row (pipeline model)
=========== ==================================================================================

Message model
-------------

Two instruments share one bank. Each has one book level, whose value is the sequence number of the last update applied to it, counted modulo 3. The delta queue has two entries (standing in for eight), with a one-entry spill behind it, and there are two freeze slots, enough for two instruments. The walker schedule alternates between the two instruments, and the snapshot consumer may drop ``snap_ready`` at any point. Messages travel in order between any two units and are taken at any later point:

================ ================== ==================================================
message          from, to           meaning
================ ================== ==================================================
``FREEZE``       walker, steer      freeze an instrument for its next walk
``FROZEN_ACK``   steer, walker      freeze done, with the slot and sequence number
``OVERFLOW``     steer, walker      an update found the queue full, with the slot
``DRAIN``        walker, drain      the walk is over or cut, replay the slot
``DRAINED``      drain, walker      the slot is empty and released
================ ================== ==================================================

Book-bound updates and drained deltas reach the bank through two short queues, and the bank always takes a drained delta first. A message that its receiver does not expect in its present state stops the run with an error.

Left out: the timing of every unit (covered by the pipeline model), levels beyond one per instrument, price bases, the trailer, resets and schedule changes. With two instruments the third freeze slot is never needed, so slot exhaustion is not exercised.

The ``make model`` run on two threads explored 2,712,474 states in 53 s, with 34 bytes a state.

Pipeline model
--------------

Two instruments share one bank of one group. Instrument 0 has two levels in different words of the bank and carries data (sequence numbers modulo 3). Instrument 1 has one level whose data is held at 0. It loads the bank and the walker and takes its own walks, freezes and drains. The delta queue has two entries with a one-entry spill, the bank engine's pending queue has two entries (standing in for four), and a walk is a header and two read cycles (standing in for eight). In each cycle the port may offer one update of either instrument, or none.

==================== ==============================================================================
stage                function in the model
==================== ==============================================================================
A0                   port register, takes an update when it is empty or moves on
A1                   steer: freeze state, queue count and spill, sequence write, book or queue
A2                   queue write into its slot, or dispatch into the pending queue, which may stall
A3                   bank read of the head pending entry
A4                   merged write
walker               sequence read at its cycle 0, freeze at 2, header at 6, reads from 7
drain                pops up to two deltas a cycle into a two-entry stage, dispatches them ahead of ingest
==================== ==============================================================================

The tables are the freeze state of each instrument, the queue of each instrument (head, count, eight-entry memory cut to two, spill), the sequence memory, the pending queue with its merge by word, and the book. Pending entries merge by word, a drained delta enters the bank engine ahead of the update in A2, and a push that meets the last pop goes to the book behind it. The pending queue starts a read-modify-write only when the walker leaves the bank free for both cycles, or when it is full, and a full queue then takes two bank cycles before the walker reads again. No other stall or bypass is modelled.

Left out, to keep the run under five minutes: the walker pre-freezes its next instrument only once the current walk has issued its last read, so a freeze never overlaps the other instrument's reads. Instrument 1 has one word, so the pending queue is never full of another instrument's entries without a merge. Two-half words (an entry holding both halves written without a read), the snapshot stream and its back-pressure, the rewalk ordering (covered by the message model), price bases, the trailer and resets are left out. A version with both of instrument 1's levels did not finish in 15 minutes on one thread.

The ``make model`` run on two threads explored 12,560,933 states in 166 s, with 20 bytes a state.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 16 34 20 30

   * - case
     - failing case
     - shown by
     - fix, in both models
   * - ninth update (``FAULT`` 1)
     - Not pushed, it is lost. Pushed to slot 0, it overwrites the first delta or is forwarded in its place.
     - message model (6,443 states), pipeline model (4,805 states)
     - A spill behind the full queue, moved into a slot only after the drain has popped it. A2 forwarding only when the slot held no unpopped delta.
   * - read past a stalled update (``FAULT`` 2)
     - An update of ``j`` accepted before the freeze and stalled in A2 is left out of the snapshot.
     - not shown at model size, see below
     - The first read also waits until no book-bound update of ``j`` is in A2.
   * - drain bound (``FAULT`` 4)
     - With deltas to different words of one bank, the drain exceeds the earlier bound of one cycle per two deltas (two cycles at model depth).
     - pipeline model (46,437 states)
     - The bound is stated per distinct word. The model holds it to six cycles.
   * - aborted rewalk (``FAULT`` 5)
     - A hot instrument whose rewalk aborts is rewalked at once, so no other instrument is walked while it stays hot.
     - message model (554,336 states)
     - After an aborted rewalk the walker goes on with the next scheduled instrument.
   * - drain overtakes (``FAULT`` 6)
     - After an overflow before the first read, drained deltas enter the bank ahead of an older book-bound update of the same instrument that is still in the dispatch stage.
     - message model (1,107 states)
     - The drain pops only while no book-bound update of its instrument is in A2.
   * - header snoop (``FAULT`` 7)
     - The freeze waits for the instrument's own drain, and the header misses the sequence write of an update queued during the wait.
     - pipeline model before the walker overlap was cut (30,438,906 states)
     - The walker takes every sequence write of ``j``, queued or not, up to the freeze.

The fault of case 2 needs an update of ``j`` held in A2 from before the freeze until the first read, at least five cycles, while the pending queue holds no entry of ``j``. In the cut model instrument 1 has one word, so the pending queue cannot be full of other entries without a merge, and A2 is never held that long. The run with two words for instrument 1 ended without a verdict (29.5 million states in 15 minutes on one thread). The case therefore rests on reasoning at full size, where eight drained deltas of another instrument to different words of the same bank hold A2 for about sixteen cycles, and its test below is the check. ``FAULT`` 2 and ``FAULT`` 7 stay selectable but are not in ``make model-faults``, because the cut model does not reach them.

Decisions for the specification
-------------------------------

These rules were needed to make the models pass and must be carried into the specification and the testbench.

#. The steer decision and the sequence write are made in the cycle in which the update leaves A1, so an update held in A1 sees a freeze that is set while it waits.
#. An update that finds its instrument's queue full is kept in a spill register behind the queue, in arrival order, and moves into the queue only after the drain has popped the slot that it takes. Every later update of the instrument follows it through the spill while the spill holds an entry. A2 write data is forwarded to the drain only when the slot held no unpopped delta.
#. When the spill is full as well, the update is held in A1, which holds ingest. At model size this happens when a cancelled instrument waits for the drain engine. Whether it can happen at full size is not checked, and the testbench must count it.
#. The first overflow of a freeze cuts the walk at once and starts the drain of that instrument, ahead of the remaining reads.
#. There is one drain engine. An instrument whose walk ends while another drains stays frozen and waits, and at most one waits.
#. The drain pops a delta only while no book-bound update of its instrument is in A2, and the walker's first read waits for the same condition as well as for an empty bank engine.
#. The walker's header sequence is the sequence word read at its cycle 0 together with every later sequence write of that instrument, queued or book-bound, up to the freeze, because the freeze may wait for the instrument's own drain.
#. A full pending queue takes the next two bank cycles (read and write). The walker then reads before the queue may take the bank again.
#. The instrument is unfrozen in the cycle in which its queue and spill are empty and its last delta has entered the bank engine. An update that reaches A1 in that cycle goes to the book behind the drained deltas.
#. The drain bound is two bank cycles for each distinct word that its deltas and the entries already queued in that engine need, plus the cycles the walker holds the bank. The model, at two queue entries and two pending entries, holds it to six cycles. At full size this gives about sixteen cycles for eight deltas to different words behind a full pending queue. That figure is derived, not checked, and the specification's bound for the walker's wait must come from it.
#. Overflow notices carry the freeze slot, and the walker ignores a notice for an instrument whose last read has been issued. Such a snapshot stands, and no rewalk follows.
#. After an abort beat, the next walk is the rewalk, unless another instrument is already frozen ahead, which goes first. After an aborted rewalk, the walker goes on with the next scheduled instrument before the rewalk. An overflow before the header sends nothing and marks the instrument, which is walked with ``rewalk`` set at its place in the schedule. Only one rewalk at a time is taken out of schedule order.

Testbench cases
---------------

Each counterexample above becomes a directed test at the block's ports. The freeze is internal, so each test sends its instrument's updates throughout a window that contains the freeze, identified by the header beat, and checks the books through later snapshots. Group, bank and word follow the layout of the specification. Levels 0, 8, 16 and 24 of the bid side and 4, 12, 20 and 28 of the ask side of instrument ``j`` lie in eight different words of one bank, bank position ``j[3:2]`` of group ``j[1:0]``.

=============== =====================================================================================================
case            stimulus and expected result
=============== =====================================================================================================
ninth update    Schedule {5, 6}, ``snap_ready`` high. From 20 cycles before the header of 5 until 20 cycles after it,
                offer one update of 5 in every cycle, walking through the 32 bid levels with a new quantity each time.
                Every snapshot of 5 that ends without an abort must match the reference book at its header sequence,
                and after the traffic stops the next snapshot of 5 must show all 32 levels with their last quantities.
stalled update  Schedule {5}. Fill the bank engine of instrument 21's bank (same group and bank position as 5) by sending
                updates of 21 to its eight different words in consecutive cycles, then one update of 5 to level 0 in the
                cycle before the header of 5 is expected, and keep 21's traffic up for 20 cycles. The snapshot must
                contain 5's level 0 update exactly when its sequence number is at or below the header's.
drain bound     Schedule {5, 6}. While 5 is frozen, send eight updates of 5 to its eight words in one bank (levels as
                above) and keep instrument 21 sending to the same bank. A bench assertion measures the cycles from the
                drain's start to the unfreeze against the specification's bound.
aborted rewalk  Schedule {5, 6}. Send only updates of 5, one every cycle, and hold ``snap_ready`` low for one cycle in
                every four. After every abort beat of a rewalk of 5, the next header must be that of 6.
drain overtakes Schedule {5}. Fill the bank as in the stalled-update case, send an update of 5 to level 0 in the cycle
                before the freeze, then nine updates of 5 to level 0 in consecutive cycles. Level 0 must end with the
                last quantity sent.
header snoop    Schedule {5} alone, so every freeze of 5 waits for its own drain. Send an update of 5 in every cycle
                for 200 cycles. Every header's sequence must be the last one accepted before its freeze, checked by
                the reference book against the snapshot's contents.
=============== =====================================================================================================

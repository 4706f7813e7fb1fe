Microarchitecture
=================

The core of the snapshot cycler is a short update pipeline in front of sixteen bank engines, a delta queue of eight register files with a drain that replays it, a sequence memory shared by the update path, the walker and the register window, and the walker control that freezes, reads and releases instruments. This page describes those units as built in ``rtl/``. The read path, the packer, the register slave and the wrappers are described in the specification. Numbers that the testbench checks are stated once, in the interface specification, and are only referred to here.

Update pipeline
---------------

An update passes five stages. Every stage boundary is a register, and the only combinational decision of note is the steer decision in A1.

=====  ===============================================  ==============================================================
stage  registers at its start                           action
=====  ===============================================  ==============================================================
A0     port register (head of the two-entry skid)       update held for the steer
A1     none                                             steer decision, sequence write staged, dispatch or push
A2     dispatch head and skid, queue write stage,       book update enters its engine's pending queue, delta written
       sequence write stage, spill register             to its memory, sequence written or parked
A3     engine entry                                     engine reads the word
A4     engine write cycle                               engine writes the merged word
=====  ===============================================  ==============================================================

Acceptance to bank write takes five cycles and acceptance to queue write three when nothing waits. ``upd_ready`` is registered and falls when the port holds two updates, which happens only while the steer stalls. The port register also drops ``upd_ready`` in the first cycle of a core reset, because it takes the synchronizer's output one stage ahead of the distributed reset.

The book dispatch has a head register and one skid register. The steer stalls when the skid is full, which is a registered condition, so a full bank costs ingest at most one cycle more than the bank itself needs. Two assertions in ``bank_engine`` hold the bound of the last two stages: an update inserted into an empty pending queue with the walker away from the group starts its access in the next cycle and is written one cycle later.

Steer decision
~~~~~~~~~~~~~~

The steer compares the update's instrument with the three freeze slots and with the freeze that the walker sets in the same cycle. For a match it takes the slot's state and its queue count after the drain's pops of this cycle. The outcome is one of the following.

===========================================================  ========================================
condition                                                    outcome
===========================================================  ========================================
instrument in no slot                                        book dispatch
slot draining, no entry left after this cycle's pops         book dispatch, behind the drained deltas
fewer than eight entries left                                push to the delta memory
eight entries, spill register free, no rewalk hold           push to the spill register (overflow)
eight entries during a rewalk from its header's cycle to     hold (rewalk hold)
its last read, stream not stalled in the cycle before
nine entries, or a draining slot whose drain waits for a     hold
full engine
===========================================================  ========================================

Every update that leaves A1 writes its sequence number, so the sequence word of an instrument always holds its last accepted update. A queued delta is ``{level, side, order_count, quantity}`` in the low 46 bits of a queue word.

Freeze slots
------------

Three slots each hold one instrument in one state. Slots are allocated only by the walker and freed only by the drain.

==========  ==============================================  ==================================================
state       meaning                                         left by
==========  ==============================================  ==================================================
free        no instrument                                   freeze (to frozen, or to draining when the walk is
                                                            abandoned in the freeze cycle)
frozen      frozen for a walk whose header is not issued    header (walking), overflow or abandoned walk
                                                            (draining)
walking     header issued, reads outstanding                last read or abort (draining)
draining    queue replayed by the drain                     last entry popped (free)
==========  ==============================================  ==================================================

Each slot has a read and a write position counted modulo 16, so that the count ``write - read`` runs from 0 to 9. Position ``p`` of an instrument's queue lives in memory ``p mod 8`` at the instrument's address. The freeze sets both positions to 0. The ninth entry is the one whose memory slot still holds the entry eight positions older. It is kept in the slot's spill register together with its position, and the drain takes it from there.

Bank engine
-----------

Each engine keeps a pending queue of four entries in allocation order. An entry holds a word address, a valid flag for each half and the two 40-bit level values. Up to three inputs arrive in one cycle, in this order: two drained entries and one dispatched update. Each input merges into a pending entry of the same word, or into the entry that an earlier input of the same cycle allocates, or allocates the next free entry. A later value of a half replaces the earlier one. The head entry takes no merge in its write cycle, and a head that holds both halves takes none, since it may be written in that cycle.

The engine takes the drained entries when it has room for those that allocate, and the dispatched update only when the drained entries of the cycle have been taken and room remains. It takes its part of a drained pair on its own room, without waiting for the other engines. The bank port is served in this order.

==============================================  ==========================================================
condition                                       access
==============================================  ==========================================================
init sweep                                      write zero at the sweep address
walker read of the group                        read at the walker's address
second cycle of a read-modify-write             write the entry's halves over the read data
head entry holds both halves                    write without a read
head entry holds one half, group not held       read (read-modify-write starts)
==============================================  ==========================================================

A read-modify-write starts only while the walker does not hold the group, and the walker does not read a group while one of its engines is in the write cycle, so the read data is always used in the cycle after the read. The engine raises its request to the walker when its queue is full or an input found no room.

Drain
-----

The drain serves one slot in a cycle and pops up to two entries of it. It chooses the slot for the next cycle in this order: a draining slot with eight or nine entries, the slot it already serves, and then the lowest-numbered draining slot. When no slot is draining it takes a frozen or walking slot whose instrument is at the port with eight entries and a free spill register, so that an overflow that is about to happen pops in the next cycle. Such a slot never comes ahead of a draining one, because the rewalk hold can keep its update at the port for many cycles. It reads the next two positions of the chosen slot one cycle ahead, so the pops of a cycle use data that is already present. The data of a position comes from the first of these that holds it.

=============================================  ===============================================
source                                         reason
=============================================  ===============================================
spill register of the slot                     ninth entry, never in a memory
queue write stage (A2 of the cycle)            delta pushed one cycle earlier, written now
write of the cycle before                      its memory was written as it was read
memory read data                               older entries
=============================================  ===============================================

The drain pops a slot only when the dispatch stage holds no book-bound update of its instrument. A walk that is dropped before its header, or aborted before its first read, drains without the walker's check, and an older update of the instrument may then still wait ahead of a full engine. No new book-bound update of a frozen or draining instrument can enter the dispatch stage, so the check is registered one cycle ahead.

A memory is never read at the address it writes in the same cycle. The drain drops that read and takes the data from the write of the cycle before. A forwarded write always carries the entry being popped, because a push goes to memory only when the entry eight positions older has been popped.

Popped pairs go into a two-stage buffer. They are decoded to bank position and word when the buffer is loaded, and a pair on one word becomes one entry. Stage 0 offers its entries to the engines, and each engine takes its part when it has room. While stage 1 is full the drain pops nothing, the engines that stage 1 will reach take no dispatched updates, and pushes to a draining queue wait.

The slot is freed in the cycle in which its last entry is popped. An update of the instrument that meets that pop goes to the book dispatch, and it reaches its engine in the same cycle as the last drained deltas, behind them. Later updates go to the book in the same way. While drained deltas of the instrument are still in the buffer, the engine rules above keep them ahead of any dispatched update.

Drain length
~~~~~~~~~~~~

Cycle 0 is the first cycle in which the slot is draining, the cycle after the walker's last read ``R``. The drain chooses the slot in cycle 0 when no other slot comes first and pops in cycle 1. A popped pair is in stage 0 at the end of its pop cycle and reaches its engines at the end of the next cycle if they have room. The slot is freed in the cycle of its last pop, the trailer record holds the range two cycles later and the trailer is on the port in the cycle after that, so ``t`` is the cycle of the last pop plus three. The last data beat is on the port in ``R + 5`` at the earliest, or ``R + 4`` when block 7 holds no level, so ``t - d`` is at most the drain cycle of the last pop.

With room in the engines the drain pops two entries a cycle and at most one update a cycle is pushed, so a count of at most nine in cycle 1 falls by at least one a cycle. The last pop comes by cycle 8, so ``t - d`` is at most 8 and the trailer is on the port by ``R + 12``, and the last delta is in its engine at the end of cycle 9.

When the deltas share one bank, the engine is the limit. An instrument has 16 levels in 8 words of a bank, so a pair on two words that the engine does not hold needs two free entries. The engine retires an entry every two cycles while the walker reads another group and every three cycles while the walker reads the same group, because the walker gives a full engine two cycles and then issues one read. Let ``r`` be that interval. With a full pending queue at the start, the engine's ``n``-th retirement comes by the end of cycle ``2 + r n``. While stage 1 holds a pair the drain pops nothing, so the third pop follows the delivery of the first pair by one cycle, the fourth that of the second, and pop ``m`` from the third on comes in cycle ``3 + 2 (m - 2) r``.

==========================================  ==================  ================  ================
deltas on distinct words of one bank        last pop            last delta in     last pop and
                                                                its engine        last delta, r = 3
==========================================  ==================  ================  ================
nine, no push (four pairs and one)          ``3 + 6 r``         ``2 + 9 r``       21, 29
nine and a push in every pop cycle          ``3 + 12 r``        ``2 + 16 r``      39, 50
==========================================  ==================  ================  ================

With a push in every pop cycle the count of nine falls by one a pop cycle, so the eighth pop is the last and sixteen deltas have been popped. A push waits while stage 1 is full, so no other cycle admits one. With ``r = 2`` the figures are 15 and 20 cycles without pushes and 27 and 34 with them. The longest case gives ``t - d`` of at most 39, the figure of the interface specification. A drain that another slot's drain precedes, the walk before or an overflowing frozen walk, waits for it, and the interface specification adds that wait (Drain range).

The longest drains in the block runs are given under Verification below.

Sequence memory
---------------

Each word of the sequence memory holds ``{8'b0, price_base[23:0], sequence[31:0]}`` for one instrument. The steer's sequence write is registered at the end of A1 and reaches the write port in A2. The port takes at most one write a cycle, chosen in this order.

==================================================================  ============================================
situation                                                           write
==================================================================  ============================================
init sweep (first 128 cycles)                                       zero sequence field, price base kept
sequence write on the address being read                            parked; the parked write goes in if it has
                                                                    another address, else the price-base write
sequence write, register empty, price-base write waiting            price base; the sequence write is parked
sequence write otherwise                                            sequence; a parked write of the same address
                                                                    is dropped
no sequence write, parked write not on the read address             parked write
otherwise                                                           waiting price-base write, unless it is on the
                                                                    read address
==================================================================  ============================================

The read port serves the walker first and the register window otherwise. No address is read while it is written. The walker takes the parked register and the write stage into account through the snoop described under Walker.

A price-base access is taken when the request is high, the acknowledgement is low, the core is ready and no access runs. A write waits at most 64 cycles for the port and is then answered with the error flag and the price base unchanged. A read waits for a cycle without a walker read. The answer is given with the access, also in the cycle in which a core reset starts, and it is held until the request falls whatever the core reset does, so a stored base is never answered with an error. When the request falls while the access runs (a register-domain reset), the access completes without an answer, and the core takes the next request only after that.

Walker
------

The walker keeps two walks: the next one, which is set up and frozen ahead of its header, and the current one, whose header is issued. A walk of instrument ``j`` runs as follows.

#. Setup is decided when a slot is free, ``j`` is in no slot, the stream accepts and the current walk has issued its first read. The candidate is an owed rewalk that waits for no scheduled walk, or else the rewalk of a scheduled walk cut before its header, or else the schedule pointer.
#. In the next cycle ``T`` the walker reads ``j``'s sequence word. It takes the parked register and the write stage as they are in ``T``.
#. In ``T + 1`` the read data arrives. The header's sequence is the write stage's value if it holds ``j``, else the snooped value, else the read data. The price base is the read data's.
#. The freeze is decided in ``T + 1`` or later, while the stream accepts, and takes effect in the next cycle ``F``. Until ``F`` every sequence write of ``j`` in the write stage replaces the header's sequence, which covers updates steered up to ``F - 1``.
#. From ``F + 1`` the walker checks that no book-bound update of ``j`` remains in the dispatch stage, the drain buffer or an engine of its group. Updates in the port and steer stages at ``F`` are queued by then, so they need no check.
#. When the check has passed and the current walk ends its reads, the walker holds the group. It issues the header when the current walk is done, and then one read of four words a cycle, bid blocks 0 to 3 then ask blocks 0 to 3.

The cycle table shows two back-to-back snapshots with ``j'`` in another group than ``j`` and no waiting.

=====  ===========================  =============================================================
cycle  descriptor                   next walk (``j'``)
=====  ===========================  =============================================================
R      read ``j`` bid block 0
R+1    read ``j`` bid block 1       setup decided
R+2    read ``j`` bid block 2       sequence read (``T``)
R+3    read ``j`` bid block 3       read data, snoop, freeze decided
R+4    read ``j`` ask block 0       freeze (``F``); the last book-bound update of ``j'`` is in A2
                                    and enters its engine
R+5    read ``j`` ask block 1       engine reads the word
R+6    read ``j`` ask block 2       engine writes it
R+7    read ``j`` ask block 3       check passes, group hold set
R+8    header ``j'``                ``j`` draining (cycle 0 of its drain)
R+9    read ``j'`` bid block 0      first read, five cycles after the freeze
=====  ===========================  =============================================================

A snapshot therefore takes nine cycles when the stream accepts. When no walk is in progress, the header of the next walk is issued in ``F + 1``, the cycle in which its check passes, and the group hold is requested in the same cycle, so the first read follows in ``F + 2``. A walk of an instrument whose drain runs waits for the drain to free the slot, because setup needs the instrument in no slot, so a schedule of one instrument without deltas starts a walk every 14 cycles. The cycles that these give at the ports are stated in the interface specification (Walk timing). The walker holds a group from the cycle before its first read. It lets the group go while the packer has no room, so that a stalled stream never stops the engines. When an engine of the held group requests, the walker releases the group for two cycles, from the cycle after a read, and may release it again from the next read, so that a full engine retires an entry every three cycles. It releases none while ingest waits for a rewalk's last read.

Cycles at the ports
~~~~~~~~~~~~~~~~~~~

A descriptor issued in cycle ``c`` passes the read mux register, the lane stage and the packer's input stage, and its beat is then held until the next beat shows whether it ends the snapshot, so with the output free the beat is on the port in ``c + 5``. The interface specification counts a walk in these cycles (Walk timing): the header is issued in ``W - 5`` and block ``k`` is read in ``W - 4 + k`` when the walk waits for nothing. The figures below are derived from the RTL, and no testbench run checks them (Verification, Not checked).

Freeze
   Back to back the freeze ``F`` of ``j'`` falls in ``R + 4`` and its header in ``R + 8`` (cycle table), so ``F = W - 9``. With no walk in progress the header follows in ``F + 1``, so ``F = W - 6``. Setup waits for the current walk's first read and the freeze follows setup by three cycles at the least, so ``F`` is at least four cycles after that read. The current walk's last read comes at most 21 cycles after its first, because a bank of the held group takes at most two cycles before each read, and the header follows it. The header therefore comes at most 18 cycles after the freeze, 14 more than back to back, so ``F >= W - 23`` unless a wait for room in the packer adds to it. An update accepted in cycle ``a`` is steered in ``a + 1`` when the port passes it on at once and goes to the book when it is steered before ``F``, so it is in the snapshot when ``a <= F - 2``, which is ``W - 11`` back to back and ``W - 8`` with no walk in progress. Since ``F <= W - 6``, an update accepted in ``W - 7`` or later never is.

Price base
   The walker reads the price base in ``T``, two cycles before ``F`` or earlier when the freeze waits for room in the packer. A base written in cycle ``X`` is in the read data when ``X <= T - 1``, and ``X`` is never ``T``, because a price-base write waits while the walker reads its address. The acknowledgement rises in ``X + 1`` and the register slave sets the response at its next edge, so in the interface's count (``B`` under Walk timing) the response is first presented in ``X + 3`` or ``X + 4``. A response presented in ``T + 3`` or earlier therefore belongs to a base written by ``T - 1``, and a later one to a base written after ``T``. The cut falls in ``W - 8`` back to back and in ``W - 5`` with no walk in progress. Beats held in the packer ahead of the header delay its offer but not ``W``.

Drain
   The drain's bound is derived under Drain, Drain length. The interface specification states it at the ports as a bound on the trailer's wait ``t - d`` (Drain range).

Overflow, abort and rewalk
~~~~~~~~~~~~~~~~~~~~~~~~~~

An overflow of the next walk before its header cancels it. Nothing is sent, and the slot drains. An overflow of the current walk between its header and its last read aborts it. The walker issues an abort descriptor when the packer has room and sends no further read, and the slot drains at once. An overflow after the last read only moves the slot ahead in the drain's choice.

Owed rewalks are kept as one bit for each instrument, with a second bit that defers the rewalk behind the next walk without ``rewalk``. An aborted normal walk sets its instrument's bit and clears the deferral. An aborted rewalk sets the bit deferred, unless its instrument already owes a rewalk, which then serves both. The header of a walk without ``rewalk`` clears every deferral, and the header of a rewalk clears its instrument's bits. A walk cancelled before its header was never seen at the ports, so a cancelled rewalk stays owed as it was, and a cancelled normal walk is kept in a one-entry register and walked again, with the ``rewalk`` flag, in its own scheduled place, unless its instrument already owes a rewalk. Setup takes the lowest owed instrument without deferral, then that register, then the schedule pointer, so that every owed rewalk is served before the next scheduled walk starts, or after one such walk when it is deferred (Interface specification, Walk schedule). The bits take an operation in the cycle after its overflow, to keep the steer decision off their logic, and the choice among them is registered, so no setup starts in the two cycles after an operation or a header. A normal walk advances the schedule pointer, and so does the rewalk of a cancelled normal walk.

Rewalk hold
^^^^^^^^^^^

The steer holds an update that would overflow a rewalk's queue while the rewalk's slot is walking, or in the cycle in which the walker issues its header, unless the packer's stall flag is set. The walker gives the bank engines no cycles while ingest is held. The hold ends in the cycle after the last read, when the slot drains and the update goes to the spill register.

Let ``t0`` be the first held cycle. No update is accepted from ``t0`` until the hold ends, so only the entries in flight at ``t0`` are written ahead of the rewalk's reads. The check before the first read waits for the last update of ``j`` accepted before the freeze to be written. Let ``R`` be the number of entries that its bank retires from ``t0`` up to and including that update's entry. No next walk is set up before the rewalk's first read, so the walker holds no group until then and the bank retires an entry every two cycles, the last by ``t0 + 2 R - 1``. The check passes in the next cycle and the group is held from the cycle after. An engine of the group that started a read-modify-write in the check's cycle writes in that one, so the first read comes by ``t0 + 2 R + 2`` and the last by ``t0 + 2 R + 9``. The update is held through the last read, so the hold lasts at most ``2 R + 10`` cycles. A hold that starts after a stall, with nothing left to write, takes 10 cycles at most by the same count, because the packer has room again one cycle after its first beat leaves and the group is held one cycle later.

``R`` is at most 28: the bank's four pending entries, the dispatch stage's two updates, the two pairs in the drain's stages and the nine entries (eight queued and the spill entry) of each of the two other slots. These can come first because the engine refuses dispatched updates while drained deltas for it wait. The hold therefore lasts at most 66 cycles. Where no bank has updates of two different words in flight, a bank holds at most two entries, one being written and one that takes the merges, so ``R`` is at most 2 and the hold lasts at most 14 cycles.

In the trailer revision a read also needs a credit, and while the output waits for the trailer of the snapshot before the rewalk every credit can be in use. The trailer holds no credit, so when it is offered in cycle ``t`` the next beat leaves in ``t + 1`` and the packer has room from ``t + 2``. The group is held from ``t + 3``, an engine's write can take that cycle, and each read is then paid by the beat that leaves in its cycle, so the last read comes by ``t + 11``. Where no bank has updates of two different words in flight, the drains of the other two slots pop two entries a cycle into engines with room, so the last pop comes by ``t0 + 13``, the trailer is offered three cycles later (Drain length) and the hold lasts at most 28 cycles.

Schedule
~~~~~~~~

The pointer is set to ``first`` while ``enable`` is clear, when the schedule is written, and by a core reset. After a walk the next instrument is the pointer plus the stride (a stride of 0 counts as 1), or ``first`` when that passes ``last``. A frozen walk whose header has not been issued is abandoned, drained and not answered with any beat when ``enable`` clears or the schedule is written. The current walk always finishes. A rewalk owed after an abort beat survives the restart. The rewalk of a walk cancelled before its header is dropped, also when the cancel falls in the restart's own cycle, because that walk was never seen at the ports and its rewalk would take a scheduled place that the restart has moved.

Pass number
~~~~~~~~~~~

The walker counts passes of the schedule in the 8-bit register ``pass_count``, which the core reset clears. It adds one when it issues the header of a scheduled walk of ``first``, that is a header whose walk advances the schedule pointer (a normal walk, or the rewalk of a walk cut before its header) and whose instrument equals ``first``. The trailer revision compares with its registered copy of ``first``, which the pointer also uses. A rewalk owed after an abort beat takes no scheduled place and leaves the count alone.

The count changes in the cycle after the header's issue and so stands beside the header while the header is in the read path's select stage. Two registers (``lane_pass`` and ``pipe_pass``) follow the lane and packer stages, and the packer puts ``pipe_pass`` into bits 72 to 65 of the beat that it builds in its held register from a header. The header's other fields and the data, abort and trailer beats are unchanged. The logic is these 24 flip-flops, the increment and its condition, and the select into the held register, which the base layers of release 1.2 also took by a change of the metal layers alone.

Both revisions carry the pass number, and ``METAL_ID`` reads 1.

Resets
------

Every core register takes the distributed core reset synchronously, and one cycle of it clears the update pipeline, the slots, the queue positions, the spill and parked registers, the drain buffer, the engines' queues and the walker. The price-base acknowledgement is the exception: it follows the request as described under Sequence memory, and the register-domain reset clears the request. The init sweep then runs for 256 cycles, with the engines writing zero to every word and the sequence memory zeroing the sequence fields in its first 128 cycles. ``core_ready`` rises at the end of the sweep and ``upd_ready`` one cycle later.

The core's own logic therefore needs ``rst_n`` low across one ``clk`` edge after the synchronizer, since the sweep keeps ``core_ready`` low long enough for the register domain to see it. A register-domain reset of one ``axi_clk`` cycle keeps the request low across two ``clk`` edges, which is enough for the core to drop or complete the access it holds. The minimum lengths of the specification's Resets section (8 ``clk`` cycles and 8 ``axi_clk`` cycles) include these terms with margin.

Trailer revision
----------------

The trailer revision (``REVISION`` = 1, chosen by the design macro ``SNAP_CYCLER_TRAILER``) adds the unit ``snap_trailer``, a trailer path in the packer's output stage and a register stage for the schedule in the walker. The base revision elaborates none of them. Its RTL was proved equal to the base netlist synthesized before the revision was added, and the base netlist synthesized with the schedule stage in the RTL (commit 5ed27b2) is identical to the one before it.

Content
~~~~~~~

``snap_trailer`` adds the quantities of the eight lanes (a 27-bit sum; an empty lane holds quantity 0), and the packer keeps that sum beside each beat in its held register and its store. The side totals and level counts are added when a data beat enters the output register, and a header clears them. They therefore cover exactly the beats sent, in stream order, however many snapshots wait behind them.

For each freeze slot, ``snap_trailer`` keeps the sequence numbers of the first and last delta pushed since the slot's freeze. A delta carries no sequence number, so the value is the steer's sequence write of the same cycle, and a push in the freeze cycle is the first of the new walk. Every pushed delta is popped before the slot is freed, and an update that meets the last pop goes to the book, so the pair is the range that the drain applied. When a header enters the packer, a record is bound to the slot that holds its instrument. The record takes the slot's range in the first cycle that the slot reads free, which comes before any new freeze of that slot. ``none_queued`` is set when nothing was pushed between the freeze and the release, including pushes during the drain.

Order of beats
~~~~~~~~~~~~~~

The beat that ends a complete snapshot (its last data beat, or the header of an empty book) leaves without ``snap_last``. The output register then loads nothing but the trailer, and loads it once that beat has been taken and the oldest record holds its range. Abort beats end their snapshot as in the base revision and have no trailer. While the trailer waits, ``trailer_due`` selects the output data, so ``snap_ready`` still drives only load enables.

A header takes one of three records when it is issued and returns it when its trailer or abort beat enters the output register. The walker sees the packer as full while all three are taken, which bounds the records without a check on the descriptor kinds in flight.

=========================  ============  ================
item                       base          trailer revision
=========================  ============  ================
credits                    6             10
store beats                4             9
records                                  3
=========================  ============  ================

A trailer holds no credit, but it can keep the output register while it waits, so the store holds every beat that owns a credit except the held one (credits less one, against credits less two in the base).

Buffer and drain wait
~~~~~~~~~~~~~~~~~~~~~

Let the walker issue the last read of a snapshot in cycle ``R``. With an idle stream its beat is on the port in ``R + 5``. A drain whose engines have room frees the slot at its last pop, by drain cycle 8, which is ``R + 9``, the record holds the range in ``R + 11`` and the trailer is on the port in ``R + 12``.

With the stream busy the output runs behind the walker. Ten credits are in flight and one beat in ten (the trailer) returns none, so the last data beat reaches the port about 10 x 10 / 9, or 11 cycles after its read, and the trailer of a full queue drained with room waits at most one cycle. The four beats beyond the base's credits therefore cover the drain with room in a busy stream, at the cost of the trailer beat itself plus at most one cycle. After an idle stream the same drain keeps the port idle for up to 7 cycles. The walker goes on meanwhile, because the next snapshot's nine descriptors fit in the credits.

A drain on one saturated bank pops last in drain cycle 39 at the latest (Drain length), so its trailer is on the port by ``R + 43``. In a busy stream the port is then idle for up to 31 cycles beyond the trailer beat, and the walker stops once its ten credits are used. A buffer for that case would take 31 more beats of 546 bits, so it is left to the credits.

The directed trailer runs in ``tests/trailer/trailer_tb.sv`` gave these figures in the function run of the bench change (commit e7e78fb). In the trailer revision each of them follows one of the testbench's runs, from the state that run left and after both resets (Verification, Trailer revision), and is seeded as the table gives. The period is counted between headers of consecutive full books, and the wait from the beat that ends a snapshot to its trailer. The last column counts the trailers whose range ends with a delta accepted no earlier than the snapshot's last data beat, where that beat carries ask block 3, the walk's last read, so that the delta was pushed during the drain.

=====================  =================  ================  =================  ==============
run                    full-book period   longest period    longest trailer    pushed during
                       (mean, cycles)     (cycles)          wait (cycles)      the drain
=====================  =================  ================  =================  ==============
full, seed 2           10.00              10                1                  0
fulldrain, seed 3      10.00              10                1                  0
hot, seed 4                                                 4                  0
empty, seed 5          14.56              74                1                  0
stalls, seed 6         24.00              28                10                 0
overflow, seed 7                                            5                  4
onebank, seed 8                                             11                 0
single, seed 9         23.65              28                5                  30
workload, seed 1       10.00              10                4                  0
=====================  =================  ================  =================  ==============

The periods of the empty run span its schedule rewrites and ``enable`` clears. The testbench's own workload run measures a full book from header to trailer in the same function run, and that figure, 10 cycles in ``release-1.1-trailer`` as in ``signoff-07``, is given in the Verification document (Trailer revision, Results).

The runs did not reach a saturated one-bank drain, so the 31-cycle figure above is derived and not measured.

Schedule registers
~~~~~~~~~~~~~~~~~~

The walker of the trailer revision reads ``CTRL.enable`` and the three ``SCHEDULE`` fields through one register stage in the ``clk`` domain, together with the toggle that marks a ``SCHEDULE`` write. The stride is stored with a stride of 0 already taken as 1. The restart and the pointer arithmetic therefore start at ``clk`` registers. In the base revision they start at the register slave's ``axi_clk`` flip-flops and must cross into ``clk`` within one ``clk`` period, and in the first layout of the trailer revision those paths missed setup by up to 40 ps (run ``trailer-01``). In run ``trailer-02`` the pointer met by 151 ps at sign-off.

A ``CTRL`` or ``SCHEDULE`` write reaches the walker one ``clk`` cycle later than in the base revision. The slave's registers change two ``clk`` cycles before the edge at which the write's answer is taken, so the walker has restarted by the time the write completes, and a header issued in the added cycle belongs to a walk that had already started. The new fields arrive together and the restart holds back any header in the cycle in which they arrive, so a new stride is never applied before the pointer is set to ``first``. A ``SCHEDULE`` write therefore still takes effect at the next walk to start, as the interface specification requires.

The testbench's checker and the directed trailer runs both check every header against the schedule. In the directed runs a rewalk owed after an abort beat takes no scheduled place, and after a ``CTRL`` or ``SCHEDULE`` write the walks already started may still leave in the order of the schedule before it. Their empty run rewrites the schedule eight times while walking (strides of 0, 3, 4, 15 and 127, one group, and ``first`` above ``last``) and clears and sets ``enable`` twice.

Size
~~~~

Synthesis of both revisions with the flow's settings, without scan, at commit 4f17937:

==========================  ==========  ================  ===========
figure                      base        trailer revision  difference
==========================  ==========  ================  ===========
standard cells              46,652      52,868            +6,216
registers                   12,825      16,193            +3,368
standard-cell area (um2)    7,601       8,998             +1,397
==========================  ==========  ================  ===========

The store's five added beats and the quantity beside each beat account for about 2,840 of the added registers. With the base's scan overhead per register (8,682 um2 with scan against 7,601 without), the trailer revision comes to about 10,360 um2 with scan, 60.5% of the 17,122 um2 of usable rows, against the 57% that the outline was sized for. This is an estimate from the synthesized netlist, before placement.

Design review findings
----------------------

The findings of the design review are handled as follows in the RTL.

====  ==========================================================================================================
id    handling
====  ==========================================================================================================
R1    Bank position rotated by side and ``i[3:2]`` in the steer and the drain. Entries merge by word, and an entry
      with both halves is written without a read.
R2    Two pops a cycle. An update that meets the last pop goes to the book and reaches its engine behind the last
      drained deltas. A push to a draining queue waits while the drain waits for a full engine, so the queue
      empties.
R3    Freeze in ``F``, first read in ``F + 5`` (cycle table).
R4    Abort drains the slot to empty and frees it. The rewalk is a fresh walk with its own sequence read and freeze.
R5    Forwarding of the write stage and of the write of the cycle before. The slot is freed at the last pop, and
      the engine order (drained entries first, dispatched updates refused while drained deltas for that engine
      wait) keeps the last deltas ahead of later updates.
R6    Setup requires that the instrument is in no slot.
R8    A frozen walk without header is abandoned and drained on an ``enable`` clear, a schedule write or an abort
      of the current normal walk. Abort descriptors are issued only for a walk whose header was issued.
R9    Freeze only while the packer has room. The rewalk hold ends with the rewalk's last read, and an overflow
      after a cycle of stall aborts the rewalk instead.
R11   One parked register with snoop, price-base write in a cycle with an update when the register is empty.
S1    Spill register per slot, drained from the register. Forwarding is correct by the push rule above. The drain
      pops an overflowing slot from the cycle after the overflow when no other slot is draining, and otherwise
      counts it as a full slot from that cycle.
S2    Check of the dispatch stage, the drain buffer and the engines of the group before the group hold. The drain
      also waits for the dispatch stage when a walk is dropped or aborted before its reads.
S3    No read of an address being written. A colliding sequence write is parked, the parked write goes in when it
      has another address, and a colliding price-base write waits.
S4    Drain length derived above. An overflow after the last read raises the slot in the drain's choice and sends
      no abort.
S5    Aborted rewalk deferred behind the next scheduled walk.
S6    Price-base write answered with the error flag after 64 cycles without the port.
====  ==========================================================================================================

Open points
~~~~~~~~~~~

* Under continuous ingest the parked register empties only when a later update of the same instrument supersedes it or a read meets it. A second price-base write within that time is answered with the error flag after 64 cycles. Block scenario 0 gives 5 such answers in 6,000 cycles.

Verification of the units
-------------------------

``make -f tb/unit/core.mk core`` lints the whole RTL with Verilator (``-Wall``, waivers in ``tb/unit/core.vlt`` for unused bits and for the trailer revision's signals, which the base revision leaves unused) and runs the unit benches.

``tb/unit/bank_engine_tb.sv`` drives one engine and its bank model with random drained pairs, dispatched updates, walker holds and walker reads over 2, 3, 6 and 12 words, and compares every word of the bank with a model of all accepted updates in order. It runs in the four-state simulator from three seeds and once in Verilator. Two altered copies of the engine (ingest data written to the wrong half, merges into an entry in its write cycle) were seen to fail it.

``tb/unit/core_tb.sv`` drives the whole block and prints the transaction log, which the reference model in ``model/`` judges. ``tb/unit/core_events.sv`` counts the hazards that a run reaches. The same bench built with Verilator gives the same outcome on all eleven scenarios. The block's own testbench passes all its runs on this RTL in the base revision. The eleven scenarios and their results, from ``make -f tb/unit/core.mk core-top`` in the four-state simulator with the seed equal to the scenario number, are the following. The longest drain is counted from the first draining cycle to the slot's release and to the last delta's entry into its engine.

.. list-table::
   :header-rows: 1
   :widths: 8 44 10 14 16

   * - scenario
     - traffic
     - accepted of 6,000
     - checks failed
     - longest drain (free, in engine)
   * - 0
     - a third on one instrument's best levels, price-base writes
     - 6000
     - 0 of 28,431
     - 7, 8
   * - 1
     - 60 % on one instrument, 30 % stream stalls
     - 6000
     - 0 of 24,581
     - 7, 8
   * - 2
     - one-instrument schedule, all traffic on it
     - 5474
     - 0 of 16,513
     - 8, 9
   * - 3
     - eight levels a side, half the stream stalled
     - 6000
     - 0 of 20,971
     - 2, 1
   * - 4
     - core and register resets in mid-traffic, price-base writes cut by a core reset
     - 4666
     - 0 of 16,080
     - 6, 7
   * - 5
     - schedule writes and ``enable`` toggles
     - 6000
     - 0 of 24,297
     - 4, 5
   * - 6
     - back-to-back price-base writes and reads under full ingest
     - 5997
     - 0 of 29,887
     - 2, 1
   * - 7
     - one-instrument schedule, all traffic, 40 % stream stalls
     - 5651
     - 0 of 17,046
     - 8, 9
   * - 8
     - 70 % on eight words of one bank, one-group schedule
     - 3389
     - 0 of 14,905
     - 16, 30
   * - 9
     - two scheduled instruments take all traffic, long stalls
     - 5975
     - 1 of 17,887
     - 14, 15
   * - 10
     - 80 % on eight words of one bank, ``enable`` toggled every few cycles, 30 % stalls
     - 3954
     - 0 of 15,569
     - 24, 28

The updates not accepted are the rewalk holds of scenarios 2 and 7, the reset and sweep time of scenario 4, and the full bank of scenarios 8 and 10. Scenario 9 fails the reference model's rewalk count: a rewalk owed by an aborted rewalk follows a complete walk of the same instrument, and the model expects every rewalk to cover nine updates since the instrument's previous walk. This is a listed miss. The trailer revision and scan are not exercised by these benches.

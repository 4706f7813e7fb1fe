Interface specification
=======================

The snapshot cycler keeps market-by-price books of 128 instruments, 32 levels a side, and streams snapshots of them while level updates keep arriving. This page gives everything that can be seen at the block's ports and registers. A testbench that checks only what is written here checks the block.

Ports
-----

All ports are single-ended and active high unless the name ends in ``_n``. Every transfer interface is sampled on the rising edge of its clock.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 12 48

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 851 ps
   * - ``axi_clk``
     - in
     - 1
     -
     - register clock, 1702 ps, rising edges aligned with every other ``clk`` rising edge
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, asserted low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - register-domain reset, asserted low
   * - ``upd_valid``
     - in
     - 1
     - ``clk``
     - an update is offered
   * - ``upd_ready``
     - out
     - 1
     - ``clk``
     - the block takes the offered update; driven from a register
   * - ``upd_data``
     - in
     - 128
     - ``clk``
     - update word
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - ``axi_clk``
     - AXI4-Lite slave: ``awaddr[11:0]``, ``wdata[31:0]``, ``wstrb[3:0]``, ``bresp[1:0]``, ``araddr[11:0]``, ``rdata[31:0]``, ``rresp[1:0]`` with their valid and ready. There are no ``prot`` signals.
   * - ``snap_valid``
     - out
     - 1
     - ``clk``
     - a snapshot beat is offered
   * - ``snap_ready``
     - in
     - 1
     - ``clk``
     - the consumer takes the beat
   * - ``snap_data``
     - out
     - 512
     - ``clk``
     - beat payload
   * - ``snap_kind``
     - out
     - 2
     - ``clk``
     - 0 header, 1 data, 2 trailer, 3 abort
   * - ``snap_side``
     - out
     - 1
     - ``clk``
     - side of a data beat (0 bid, 1 ask), 0 on other beats
   * - ``snap_count``
     - out
     - 4
     - ``clk``
     - records in a data beat (1 to 8), 0 on other beats
   * - ``snap_last``
     - out
     - 1
     - ``clk``
     - last beat of a snapshot
   * - ``oe_in``
     - in
     - 576
     - ``clk``
     - pass-through bus, west edge
   * - ``oe_out``
     - out
     - 576
     - ``clk``
     - pass-through bus, east edge
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - 
     - test mode; 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - 
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - 
     - scan chain outputs; 0 in the RTL, connected when the chains are stitched

In functional mode ``scan_en`` and ``test_mode`` must be 0 and ``scan_in`` is ignored.

Ingest
------

The update word is laid out as follows. Bits 127 to 85 are reserved and ignored.

=================  ==========  ====================================
field              bits        meaning
=================  ==========  ====================================
``sequence``       84:53       sequence number of the update
``order_count``    52:37       orders at the level
``quantity``       36:13       quantity at the level, 0 empties it
``level``          12:8        level 0 to 31, 0 is the best
``side``           7           0 bid, 1 ask
``instrument``     6:0         instrument 0 to 127
=================  ==========  ====================================

An update is transferred in a cycle in which ``upd_valid`` and ``upd_ready`` are both high. ``upd_valid`` and ``upd_data`` may change in any cycle. An update sets one level of one side of one instrument to its quantity and order count, replacing what was there. Updates of one instrument must carry increasing sequence numbers in arrival order. Sequence numbers increase from one core reset to the next and may start again after it. A header's sequence 0 does not tell an update with sequence 0 from none. Updates of different instruments are independent.

``upd_ready`` is high in every cycle of normal operation. It is low while the core is in reset or in its init sweep, and in the two cases of back-pressure below. Neither depends on the snapshot stream.

* A bank that receives updates to different words in back-to-back cycles needs two cycles for each. When one bank's pending queue is full, an update to a word that is not queued there is held until the bank has a free entry, and an update to a queued word merges into its entry and is taken. Updates that alternate between the two levels of one word, or repeat one level, never hold ingest.
* An update that would overflow its instrument's queue during a rewalk can hold ingest, as described under Overflow.

An accepted update leaves the ingest port in the cycle after its acceptance, unless back-pressure holds it there, and goes on to the book or to its instrument's delta queue as it leaves. Each accepted update is written to its bank or to its instrument's delta queue within six cycles when there is no contention. This bound is internal and is held by an assertion.

Snapshot stream
---------------

Beats are transferred in a cycle in which ``snap_valid`` and ``snap_ready`` are both high. Once ``snap_valid`` is high, the beat and ``snap_valid`` hold until it is taken. ``snap_ready`` may change in any cycle.

A snapshot of instrument ``j`` is a header beat, then data beats, and in the trailer revision a trailer beat. The last beat has ``snap_last`` set. Data beats carry the non-empty levels of the bid side first and then of the ask side. Each side is read as four blocks of eight levels (0 to 7, 8 to 15, 16 to 23 and 24 to 31), and each block that holds at least one non-empty level gives exactly one data beat. A data beat holds the block's non-empty levels in ascending level order, record 0 first, and ``snap_count`` gives their number. Record slots above ``snap_count`` are zero. A level is empty when its quantity is 0. A book with no non-empty level sends only its header, marked last, in the base revision.

Header beat (``snap_kind`` 0):

=================  ==========  ===================================================
field              bits        meaning
=================  ==========  ===================================================
``instrument``     6:0         instrument walked
``sequence``       39:8        sequence number of the book that the snapshot shows
``price_base``     63:40       price base used for every record
``rewalk``         64          this walk repeats one that overflowed
``pass``           72:65       pass of the schedule that the snapshot belongs to (see Pass
                               number)
all others                     zero
=================  ==========  ===================================================

Data record ``r`` (``snap_kind`` 1) occupies ``snap_data[64*r+63:64*r]``:

=================  ==========  ====================================
field              bits        meaning
=================  ==========  ====================================
``order_count``    63:48       as last written
``quantity``       47:24       as last written, never 0
``price``          23:0        bid level ``L``: ``price_base - L``; ask level ``L``: ``price_base + 1 + L``, modulo 2^24
=================  ==========  ====================================

Abort beat (``snap_kind`` 3): ``snap_data[6:0]`` is the instrument, every other bit is zero, ``snap_count`` and ``snap_side`` are zero and ``snap_last`` is set. An abort beat always follows the header of the same snapshot and ends it.

Trailer beat (``snap_kind`` 2, trailer revision only), marked last:

=====================  ==========  ===================================================
field                  bits        meaning
=====================  ==========  ===================================================
``bid_quantity``       31:0        sum of the quantities of the non-empty bid levels sent
``ask_quantity``       63:32       the same for the ask side
``bid_levels``         71:64       number of non-empty bid levels sent
``ask_levels``         79:72       number of non-empty ask levels sent
``first_sequence``     111:80      sequence number of the first delta that the drain applied
``last_sequence``      143:112     sequence number of the last delta that the drain applied
``none_queued``        144         the drain applied no delta; both sequences are 0
all others                         zero
=====================  ==========  ===================================================

Content of a snapshot
~~~~~~~~~~~~~~~~~~~~~

The header's ``sequence`` is the sequence number ``S`` of the last update of ``j`` that was accepted before the freeze, or 0 if none has been accepted since the core reset. A complete snapshot (one that ends without an abort) shows exactly the book of ``j`` after every update of ``j`` with a sequence number up to ``S`` has been applied, in arrival order, to the book as the core reset left it (every level empty). No later update of ``j`` is visible in it.

The freeze is not seen at the ports. An update counts as accepted before the freeze when it leaves the ingest port (Ingest) in an earlier cycle. Under the conditions of Walk timing, a walk freezes its instrument in cycle ``W - 9`` when it follows the walk of another instrument, and in ``W - 6`` when it is the first walk after the write that sets ``CTRL.enable`` or the next walk of the same instrument. Any walk freezes in ``W - 6`` or earlier, and no earlier than ``W - 23`` unless it waits for room in the packer, which a stalled stream, or in the trailer revision a trailer that waits for its drain, can take. The 14 cycles between ``W - 23`` and ``W - 9`` are those by which the walk before it can take longer to end its reads.

An update of ``j`` accepted in cycle ``W - 7`` or later is therefore never in the snapshot, and one accepted in ``W - 25`` or earlier that leaves the ingest port at once is in it when the walk waits for no room in the packer. Under the conditions of Walk timing, with this update the only one accepted, the cut is exact. The update is in the snapshot when it is accepted in cycle ``W - 11`` or earlier after the walk of another instrument, or in ``W - 8`` or earlier after the write that sets ``CTRL.enable`` or a walk of the same instrument, and otherwise it is not. For a full book ``W`` is the cycle in which the header is first offered while the stream accepts.

Every update is applied to the book exactly once, in arrival order for each instrument, whether it went straight to the book or through the delta queue. A later snapshot therefore never shows an older state of a level than an earlier one.

Drain range
~~~~~~~~~~~

The deltas of a snapshot of ``j`` are the updates of ``j`` after the header's sequence ``S`` that enter ``j``'s delta queue before its drain ends. The drain applies them in arrival order, so ``first_sequence`` is the first update of ``j`` after ``S`` and ``last_sequence`` is the last update that entered the queue. Every later update of ``j`` is applied to the book after the drain and is first shown by the next snapshot of ``j``. An update enters the queue as it leaves the ingest port (Ingest).

The end of the drain is seen at the ports through the trailer beat, which waits for it. In the rules below ``t`` is the ``clk`` cycle in which the trailer beat is first offered (``snap_valid`` high with ``snap_kind`` 2), and ``d`` is the cycle in which the last data beat of the snapshot, or its header for an empty book, is taken.

* An update of ``j`` accepted in cycle ``t - 4`` or later is never in the range.
* If ``t`` is ``d + 2`` or later, the trailer has waited for the drain, which ended in cycle ``t - 3``. The range then holds exactly the updates of ``j`` after ``S`` that were accepted in cycle ``t - 5`` or earlier, and ``none_queued`` is set exactly when there is none, provided that the last of them had left the ingest port by cycle ``t - 4``. That is shown by a later update accepted in cycle ``t - 4`` or earlier with ``upd_ready`` high in the cycle after its acceptance, because the port then holds no update ahead of the later one.
* If ``t`` is ``d + 1``, the drain may have ended earlier, by a number of cycles that the ports do not show. It depends on the number of deltas, on their banks and on how far the packer's output lags the walker. The range then holds the updates of ``j`` after ``S`` in arrival order from the first, up to one that was accepted in cycle ``t - 5`` or earlier.

The rules hold whatever ``snap_ready`` does after the last data beat, and for any number of deltas on any banks, which move ``t`` but not the rules.

A drain is served alone unless the drain of another instrument comes first (that of the walk before it, or that of a frozen walk that overflows), which adds its own length. A drain served alone gives ``t - d`` of at most 8 when its banks have room, and of at most 39 when all its deltas, those pushed while it runs included, fall on distinct words of one bank whose pending queue is full when it starts, while the walker reads that bank's group. The Microarchitecture document derives both (Drain, Drain length).

Walk schedule
~~~~~~~~~~~~~

While ``CTRL.enable`` is set, instruments are walked back to back in schedule order: ``first``, ``first + stride``, and so on while the number is at most ``last``, then ``first`` again. A stride of 0 is taken as 1. If ``first`` is greater than ``last``, only ``first`` is walked. A walk starts when the walker issues its header, which the port may offer later, behind beats not yet taken. A header issued before a write to ``CTRL`` or ``SCHEDULE``, or before a register-domain reset, can therefore reach the port after it while the stream is backed up. A write to ``SCHEDULE`` takes effect at the next walk to start, which is the new ``first``. Clearing ``enable`` lets the snapshot whose header has been issued finish, and no new one starts.

When the new ``first`` is also the next instrument of the old schedule, the order is free. The next header of that instrument can belong to the old schedule's walk, which had started before the write took effect, and a walk of the same instrument as the new ``first`` then follows it. Or it can be the new ``first`` itself, when the write cut the old walk before its header. The header's ``pass`` tells the two apart, since only the new ``first`` starts a pass.

A walk that overflows before its last block has been read is repeated with ``rewalk`` set. After an abort beat of ``j`` a rewalk of ``j`` is owed. Several owed rewalks are served in a free order. Before each, at most one scheduled walk starts after its abort beat, and after an aborted rewalk at least one does, so that a hot instrument never stops the schedule. An overflow before the header has been issued sends nothing, and ``j`` is then walked with ``rewalk`` set in its normal place. Every header without ``rewalk`` is the next scheduled instrument.

One rewalk repeats every walk of ``j`` that is owed. If ``j`` already owes a rewalk when another walk of it is aborted, for example the scheduled walk of ``j`` that follows an aborted rewalk of ``j``, a single walk of ``j`` with ``rewalk`` set serves both, and the rule above counts from the later abort beat.

The walker does not start an instrument whose previous walk has not finished draining. It waits for that drain, which Drain range bounds, and then walks it.

Pass number
~~~~~~~~~~~

A pass of the schedule starts with each walk of ``first`` in its scheduled place. A header's ``pass`` is the number of passes started since the core reset, modulo 256, counted when the header is issued and including the pass that the header itself starts. It is therefore the number of headers since the core reset, this one included, that start a pass. The first header after a core reset is a walk of ``first`` and carries 1, the 256th pass carries 0 and the 257th carries 1 again.

These headers start a pass:

* every header of ``first`` without ``rewalk``;
* a header of ``first`` with ``rewalk`` while no abort beat of ``first`` waits for its rewalk. Such a rewalk repeats a walk of ``first`` that an overflow cut before its header, which the ports never showed. It takes that walk's place in the schedule and starts the pass that the cut walk began.

Every other header carries the number of passes started so far, the pass that it belongs to. That includes a rewalk out of turn, which repeats a walk that ended with an abort beat, of ``first`` or of any other instrument. It starts no pass and carries the pass in progress when its header is issued, which can be later than the pass of the walk that it repeats. The abort and trailer beats carry no pass number.

The count changes only as follows.

==================================  ===========================================================================
event                               pass number
==================================  ===========================================================================
write to ``SCHEDULE``               the next walk to start is of the new ``first`` and starts a pass; a walk
                                    that the write cut before its header is never seen and starts none; when
                                    the new ``first`` is the next instrument of the old schedule, the pass
                                    tells which of its walks a header belongs to (see Walk schedule)
``CTRL.enable`` cleared             the snapshot whose header has been issued finishes and the count is kept
``CTRL.enable`` set again           walking resumes at ``first``, whose header starts a pass
schedule of one instrument          ``first`` is greater than or equal to ``last``, or the stride passes
                                    ``last``: every header that is not a rewalk out of turn starts a pass, so
                                    ``pass`` goes up by one with each of them
core reset alone                    the count returns to 0; walking resumes at ``first`` after the init sweep,
                                    so the next header carries 1
register-domain reset alone         the count is kept; ``CTRL`` and ``SCHEDULE`` return to their reset values,
                                    so walking stops after the snapshot whose header has been issued, and when
                                    ``enable`` is set again the walk of ``first`` starts a pass
==================================  ===========================================================================

Walk timing
~~~~~~~~~~~

A walk reads its eight blocks in turn, bid blocks 0 to 3 and then ask blocks 0 to 3, numbered 0 to 7 below. The ports show a walk five cycles after the walker. A walk that starts in cycle ``W - 5`` reads block ``k`` in cycle ``W - 4 + k`` while it waits for nothing, and while ``snap_ready`` is high each of its beats is ready in the cycle that the table gives. A beat is presented in the cycle in which it is ready, or in the cycle after the beat before it if that is later. A full book therefore shows its header in ``W`` and its data beats in ``W + 1`` to ``W + 8``, and an empty book shows its header in ``W + 7``.

===========  =======================================================================================
beat         ready in cycle
===========  =======================================================================================
header       ``W + f``, where ``f`` is the first block that holds a non-empty level, or 7 for an empty
             book
data beat    ``W + n``, where ``n`` is the next block after the beat's own that holds a non-empty level,
             and for the last data beat 8 if it is of block 7 and 7 otherwise
trailer      one cycle after the beat before it is ready, when the drain applied no delta
===========  =======================================================================================

``W`` falls in the following cycles. ``B`` is the cycle in which the response to the write is first presented (``bvalid`` high, Registers). Every handshake of the register slave falls on an ``axi_clk`` edge, which is every other ``clk`` edge, so ``B`` always has the same phase and the figures do not depend on it.

=======================================  ====================  =================  ===================================
event                                    base revision         trailer revision   full books at the ports
=======================================  ====================  =================  ===================================
write that sets ``CTRL.enable``          ``B + 8``             ``B + 9``          header 8 cycles after ``B`` (9 in
                                                                                  the trailer revision)
next walk, of another instrument         9 cycles after the    as base            header in the cycle after the last
                                         walk before                              data beat (base) or after the
                                                                                  trailer (trailer revision)
next walk of the same instrument, whose  14 cycles after the   as base            header 6 cycles after the last data
drain applied no delta                   walk before                              beat, 5 after the trailer
=======================================  ====================  =================  ===================================

A schedule of one instrument without updates of it therefore shows a header every 14 cycles, and the walker holds that instrument's group in 8 of them. Deltas lengthen the drain, which the next walk of the instrument waits for, so the interval then grows by a number of cycles that depends on when the updates arrive and on their banks.

These figures hold exactly while ``snap_ready`` is high, no update is accepted, no register write is answered and neither reset is asserted, from 40 cycles before the event to the beat. For the next walk the event is cycle ``W`` of the walk before it. After the write that sets ``CTRL.enable`` they also need the block to have been idle for those 40 cycles: ``enable`` clear, no snapshot in progress or ended and no rewalk owed. In the trailer revision every full book puts the stream one beat further behind the walker, and the figures hold only while no beat is presented more than one cycle after it is ready. A walk otherwise starts later, or its beats come later, when an engine of its group takes cycles from the walker, when an update of the instrument is still on its way to the book, when its previous drain runs, or when the stream falls behind the walker.

Overflow
~~~~~~~~

From its freeze until its drain ends, each update of ``j`` is held in ``j``'s delta queue of eight entries. An update that finds the queue full as it leaves the ingest port is an overflow. It is kept, not lost, and is applied to the book in arrival order after the eight queued deltas.

The header counts as issued from the walk's start, cycle ``W - 5`` under Walk timing, also when it is ready later. An overflow from then until the walker reads the last block sends the header, not marked last, and an abort beat. An aborted snapshot shows its header, a prefix of its data beats (which prefix is free) and the abort beat. An overflow before the walk's start sends nothing. An overflow in or after the cycle of the last block's read leaves the snapshot complete, with no abort beat and no walk out of turn. For a walk that waits for nothing the last read falls in ``W + 3``, so it is aborted by an overflowing update accepted in ``W - 6`` to ``W + 1`` that leaves the ingest port at once. ``j`` is then drained, and walked again as described under Walk schedule unless its snapshot was complete.

An update of ``j`` that would overflow during a rewalk whose header has been issued holds ingest instead, up to and including the cycle in which the walker reads the rewalk's last block, unless the stream stalled (``snap_valid`` high and ``snap_ready`` low) in the cycle before. An update that finds such a stall aborts the rewalk. Because ``snap_ready`` drives only load enables, the hold is decided on the stream's state of the cycle before, so back-pressure on the stream can abort a rewalk and holds ingest for at most the first cycle of a stall. While the stream accepts, every rewalk completes.

The hold covers the rewalk's wait for the bank engines of its group, which first write every update of ``j`` accepted before the freeze, and its eight reads. It lasts at most 66 cycles, and at most 14 while no bank has updates of two different words in flight (an update is in flight from its acceptance until a complete snapshot of its instrument shows it). In the trailer revision the reads can also wait while the output waits for the trailer of the snapshot before the rewalk, so there the hold may also last until the eleventh cycle after that trailer is first offered, and lasts at most 28 cycles while no bank has updates of two different words in flight. The Microarchitecture document derives these bounds (Overflow, abort and rewalk).

Registers
---------

The AXI4-Lite slave has a 12-bit byte address and 32-bit registers at word addresses. The two low address bits are ignored. It accepts one write (address and data in either order, or together) and one read at a time, and answers each before it accepts the next of its kind. Reads of unmapped addresses return 0 with OKAY, and writes to read-only or unmapped addresses are ignored with OKAY. ``wstrb`` enables each byte lane of a writable register. A read and a write that meet on one register are answered in a free order: the read returns the old or the new value. Every access other than one of ``PB_DATA`` is answered two ``axi_clk`` cycles, four ``clk`` cycles, after its address handshake, or a write's later handshake.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - see fields
     - [31:16] 0x5343, [15:8] ``LANES``, [7:0] revision (0 base, 1 trailer)
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``enable``: walk the schedule
   * - 0x008
     - ``SCHEDULE``
     - RW
     - 0x0001_7F00
     - [6:0] ``first``, [14:8] ``last``, [22:16] ``stride``
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - [0] ``core_ready``: the core is out of reset and its init sweep, [1] ``walking``: a walk is in progress
   * - 0x010
     - ``SNAPSHOTS``
     - RO
     - 0
     - snapshots completed, counting from the core reset, modulo 2^32
   * - 0x014
     - ``ABORTS``
     - RO
     - 0
     - abort beats sent
   * - 0x018
     - ``OVERFLOWS``
     - RO
     - 0
     - updates that found a full queue. An update that held ingest during a rewalk counts if it still finds the queue full when it is taken.
   * - 0x01C
     - ``METAL_ID``
     - RO
     - see fields
     - [3:0] revision of the metal and via layers, 1 in both revisions
   * - 0x020
     - ``PB_INDEX``
     - RW
     - 0
     - [6:0] instrument addressed by ``PB_DATA``
   * - 0x024
     - ``PB_DATA``
     - RW
     - undefined
     - [23:0] price base of instrument ``PB_INDEX``, held in the core

Bits not listed read as 0. Each bit of ``METAL_ID`` is set by a tie cell beside which the layout holds a tie cell of the other kind, so that a later change of the metal and via layers alone can switch it. A snapshot or an abort is counted within two ``clk`` cycles after its last beat is taken. The counters and ``STATUS`` belong to the core and follow the core reset. ``CTRL``, ``SCHEDULE`` and ``PB_INDEX`` belong to the register domain and follow ``axi_rst_n``.

A write to ``PB_DATA`` is handed to the core and answered once the core has stored the price base, with OKAY. The core stores it within 64 ``clk`` cycles. If it cannot (every cycle of the wait took the sequence memory's write port for an update, or met a read of the address of the sequence write parked ahead of it), the write is answered with SLVERR and the price base is unchanged, so that software can retry. A write or read of ``PB_DATA`` while the core is in reset or its init sweep is answered with SLVERR, and the price base is unchanged or the data is 0. Price bases are not set by any reset, so software must write the price base of every instrument before it is walked. A walk uses one price base for its header and every record, the one stored before the cycle in which it reads the base, two cycles before its freeze or earlier when the freeze waits for room in the packer (Content of a snapshot). At the ports, a write of the instrument's base is used when its OKAY response is first presented in cycle ``W - 8`` or earlier for a walk that follows the walk of another instrument, or in ``W - 5`` or earlier for the first walk after the write that sets ``CTRL.enable`` or the next walk of the same instrument (Walk timing). It is missed when the response comes later, and the cut moves one cycle earlier for every cycle that the freeze comes earlier. Before the header's first offer the window in which a stored base is missed is longer by every cycle that the header is offered after ``W``, one for each beat held in the packer ahead of it.

Resets
------

Both resets are asserted asynchronously and may be released at any time. Each passes through a two-stage synchronizer in its own domain, and that domain's registers are then reset synchronously. Both clocks must run while either reset is asserted.

``rst_n`` must be held low for at least 8 ``clk`` cycles and ``axi_rst_n`` for at least 8 ``axi_clk`` cycles. Two cycles cover the synchronizer, one the distribution stage, and the rest let a price-base access in flight between the domains be answered or dropped whole.

A reset of the core alone cuts any snapshot in flight, so the next beat after it is a header, and empties every delta queue and freeze. The core then runs its init sweep for 256 ``clk`` cycles, which empties every level of every book and zeroes every sequence number, leaving the price bases. ``upd_ready`` and ``snap_valid`` are low from the fourth ``clk`` cycle of ``rst_n`` low, and ``upd_ready`` is high again 260 ``clk`` cycles after ``rst_n`` rises. ``STATUS.core_ready`` is 1 from the end of the sweep. ``CTRL`` and ``SCHEDULE`` are kept, so walking resumes at ``first`` after the sweep if ``enable`` is set.

A reset of the register domain alone returns ``CTRL``, ``SCHEDULE`` and ``PB_INDEX`` to their reset values, so the walker finishes the snapshot whose header has been issued and stops. An instrument frozen for a walk that will not now happen is drained without any beat. A price-base write that the core had already taken completes in the core, and one that it had not is dropped. While the register domain is in reset every ready and valid output of the AXI4-Lite slave is low.

Both resets together give both effects. No port accepts a transfer while the logic behind it is in reset or in the init sweep.

Pass-through
------------

``oe_out`` equals ``oe_in`` delayed by exactly two ``clk`` cycles in functional mode and through every reset. In scan shift its two stages are part of the chains. The two register stages have no reset.

Requests that meet
------------------

=============================================  =====================================================================
meeting                                        outcome
=============================================  =====================================================================
two updates of one level or one word           both applied in arrival order; any cycle spacing
update of a frozen instrument                  queued, left out of the snapshot, applied after the walk in order
update of an instrument that is draining       queued behind the drain, applied in arrival order
update of ``j`` as its drain ends              in the trailer's range or applied to the book after it, as under Drain range
drain against ingest in one bank               the drained delta enters the bank engine first
walker against an update of ``j`` in flight    in the snapshot if it left the ingest port before the freeze (Content of a snapshot)
price-base write against a walk of ``j``       old or new base within the window under Registers (free order), one base for the
                                               whole snapshot
price-base write against price-base read       free order
``SCHEDULE`` write against the walker          takes effect at the next walk to start; free order when the new
                                               ``first`` is the next instrument of the old schedule (Walk schedule)
AXI read against write of one register         free order
=============================================  =====================================================================

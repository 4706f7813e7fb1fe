Verification
============

The block is checked at its ports by one self-checking testbench, ``snap_cycler_tb`` in ``tb/snap_cycler_tb.sv``, written from the interface specification alone. It instantiates ``snap_cycler`` once as ``dut`` with eight lanes, drives every input and judges every output. The bench and the design are built as the base revision, or as the trailer revision when the design macro ``SNAP_CYCLER_TRAILER`` is set, which the trailer revision's design description does for both. It never looks inside the design, uses no DPI and writes no files. Its scoreboard, ``snap_cycler_checker`` in ``tb/snap_cycler_checker.sv``, watches the same ports and holds a reference model of the block built from the interface specification. Each run is selected by plusargs and ends with ``BENCH PASS``, or with ``BENCH FAIL`` and a fatal error after the errors it found. The sign-off command builds the bench with Verilator (``--binary --timing``) and runs every entry of the bench's plusargs list in ``design.json``, or in ``designs/snap_cycler_trailer.json`` for the trailer revision. The bench also runs in a four-state simulator.

Structure
---------

The clocks come from one loop on one time base. ``clk`` takes its period from ``+period_ns`` (0.851 ns when absent) and ``axi_clk`` rises with every other rising edge of ``clk``. Every input is driven from the rising edge of ``clk`` with nonblocking assignments, and every output is sampled on that edge, so a handshake is counted in the cycle in which both its valid and ready are seen high.

The bench has four drivers, each with its own random number generator seeded from ``+seed``, so a run repeats exactly in one simulator. It does not repeat exactly across simulators. The four-state simulator runs the nonblocking assignments that the bench makes in its initial blocks in a different order from Verilator, so the same seed there gives traffic shifted by a few cycles. The figures and the sign-off runs are those of Verilator.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - driver
     - behaviour
   * - ingest
     - Offers directed updates first, each held until accepted, then random traffic. Random traffic has a rate, an instrument range and stride, a level range, a share of zero quantities, and an optional hot instrument that takes exactly one offer in N with one of seven level patterns (best four levels of both sides, the R1 cycle bid 0, ask 0, bid 1, ask 1, the two levels of one word, the best eight levels, the eight words of one bank, any level, ask levels 6 and 7 in turn). It can also keep a bank spacing (see Sustained workload). Sequence numbers increase over all updates, so that a header sequence selects a prefix of every instrument's updates. Reserved bits are random.
   * - snapshot consumer
     - ``snap_ready`` always high, random with a given percentage, high one cycle in N, held low, or high with stalls. A stall either follows an offered data beat with probability one half and lasts 1 to 40 cycles, or follows a header of a given instrument as a sequence of a delay, a stall, a number of ready cycles and a second stall.
   * - register master
     - One ring of write requests and one of reads. Address and data go together, address first or data first with a gap, and ``bready`` and ``rready`` can be held low for a number of cycles. Up to two requests of a kind can be presented, to check that the slave answers one before it accepts the next. The master drops everything while ``axi_rst_n`` is low.
   * - pass-through and scan
     - New random ``oe_in`` and ``scan_in`` words every cycle. ``scan_en`` and ``test_mode`` stay 0.

Resets are driven from a ``clk`` edge: ``rst_n`` for a given number of ``clk`` cycles and ``axi_rst_n`` for a given number of ``axi_clk`` cycles, so that every reset of the minimum length is sampled low exactly 8 times in its own domain. Every run starts with both resets low from time 0, and every bench variable has an initial value, so a run may start from any state of the design.

Reference model
---------------

The checker keeps, per instrument, the list of accepted updates since the last core reset and a book as of the last header, the price bases written through the registers, the register contents, the walk schedule and the snapshot in progress. At a header of instrument ``j`` with sequence ``S`` it applies the updates of ``j`` up to ``S`` to the model book and derives the exact beats of the snapshot with the header's price base. It then compares every data beat with them. A difference is reported when the snapshot ends complete. A snapshot that ends with an abort beat is held only to the format rules, because the specification defines the content of complete snapshots only.

The freeze point is internal, so the bench bounds the header sequence from both sides. ``S`` must be 0 or the sequence of an accepted update of ``j``, never lower than the sequence of the previous header of ``j``, and never that of an update accepted in or after the cycle in which the header was first offered. When traffic stops, two more complete snapshots of every walked instrument must follow, and the last must show its last accepted update (the settling walk that ends every run).

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - interface
     - checked in every run
   * - ingest
     - ``upd_ready`` is low from the fifth ``clk`` edge after ``rst_n`` falls until 256 cycles after it rises, and high again within 288. It is never unknown once the core runs. An offered update is never held for more than 66 cycles, the longest rewalk hold (Interface specification, Overflow). Where a run offers only traffic that the specification never holds, ``upd_ready`` must be high in every cycle. That traffic includes updates of a word that a full pending queue already holds, since they merge into its entry. In such a run it is also high up to the third ``clk`` edge that samples ``rst_n`` low, since no register sees the synchronized reset before it. Where no bank has updates of two different words in flight, no pending queue can fill and only a rewalk can hold ingest, so no hold lasts more than 14 cycles (28 in the trailer revision). An update is in flight from its acceptance until a complete snapshot of its instrument shows it, because the walker reads a bank only after its engine holds no update that the snapshot shows.
   * - stream, handshake
     - ``snap_valid`` is low during the core reset and the init sweep. Once high, the beat and ``snap_valid`` hold until the beat is taken, except when the core reset cuts it, which it does after the third ``clk`` edge that samples ``rst_n`` low at the earliest. No field of a taken beat is unknown.
   * - stream, beats
     - Header fields and zero bits. Data beats have a count of 1 to 8, zero records above the count and no zero quantity. Each record's price maps to a level of the header's price base, one block per beat, levels ascending within a beat, bid blocks before ask blocks and ascending. In the base revision ``snap_last`` is on the last data beat of a complete snapshot and on the header of an empty book, and no beat has kind 2. In the trailer revision a header or data beat marked last is an error, and the trailer ends every complete snapshot. An abort beat comes only inside a snapshot, carries its instrument and only zero bits otherwise, and is marked last. The first beat after a core reset is a header.
   * - stream, content
     - A complete snapshot equals the model book at its header sequence (see Reference model).
   * - stream, trailer
     - In the trailer revision only (see Trailer revision).
   * - walk schedule
     - Every header without ``rewalk`` is the next scheduled instrument (first, first plus stride while at most last, a stride of 0 taken as 1, only first when first exceeds last). After the abort of a walk the next header is its rewalk, or the next scheduled walk, which may already have been prepared, and then the rewalk. After an aborted rewalk the next header is the next scheduled walk, which may be the same instrument without ``rewalk``, and the rewalk is still owed after it. A rewalk in the normal place needs at least nine updates of it since its walk before last, and no rewalk follows a complete snapshot out of turn. A SCHEDULE write takes effect at the next walk to start, and a walk already started under the old or an intermediate schedule may show first. No header follows the clearing of ``enable``, by a write or by the register reset, except the walks already started. After a core reset walking resumes at first. Several owed rewalks are served in a free order: before each rewalk at most one header without ``rewalk`` follows its abort beat, and after an aborted rewalk at least one does. This rule holds for every owed rewalk until a ``SCHEDULE`` write, the setting of ``enable`` or a reset, and while two or more rewalks are owed it takes the place of the fixed order above.
   * - walk timing
     - In a stretch that starts with the write that sets ``CTRL.enable`` after 40 idle cycles, and lasts while ``snap_ready`` stays high, no update is accepted, no register write is answered and neither reset is asserted, every header, data beat and trailer is presented in exactly the cycle that the interface specification gives (Walk timing) for the first walk after the write, the next walk of another instrument and the next walk of the same instrument. In the trailer revision the stretch also ends at a beat presented more than one cycle after it was ready.
   * - snapshot length
     - A complete snapshot with ``snap_ready`` high from its header to its last data beat takes at most 25 cycles from the header to the last data beat, the worst case of the Snapshot cycler specification (Worst cases).
   * - price bases
     - A header carries the base last written for its instrument, the previous one for the two headers after a write, or either of the two after a write cut by a reset, which a later read of ``PB_DATA`` resolves. Records use the header's base. ``PB_DATA`` reads return the stored base.
   * - registers
     - Reset values, writable fields with unlisted bits reading 0, byte strobes, ignored writes to read-only and unmapped addresses, 0 from unmapped reads, OKAY everywhere except at ``PB_DATA``, and ``ID`` 0x5343_0800 (0x5343_0801 in the trailer revision). One write and one read at a time, each answered before the next of its kind is accepted. Responses hold until taken. Every access is answered within 96 ``clk`` cycles. Every ready and valid output is low from the fourth ``axi_clk`` edge of the register reset, after the two synchronizer stages and the distribution stage, until it is released. A read that meets a write of its register returns the old or the new value.
   * - price-base window
     - SLVERR with read data 0 when the core is in reset or its sweep for the whole access, OKAY when it runs for the whole access, either across the boundary. A write answered SLVERR leaves the base unchanged, and one answered OKAY stores it. A write with the core running may only be answered SLVERR after 64 cycles during which the ingest port accepted an update in nearly every cycle.
   * - counters and status
     - ``SNAPSHOTS`` and ``ABORTS`` lie between what the stream showed eight cycles before the read and at its answer, and equal it at rest. ``OVERFLOWS`` is at least ``ABORTS`` and at most the updates accepted since the core reset. ``STATUS.core_ready`` is 0 through the reset and sweep and 1 otherwise, and ``STATUS.walking`` is 0 at rest (200 cycles after ``enable`` fell, 100 after the last beat). Reads of the counters across a core reset are not judged.
   * - pass-through
     - ``oe_out`` equals ``oe_in`` of two cycles earlier in every cycle from the third, through both resets.

Runs
----

Every run also settles: it stops the traffic, walks its instruments again and checks that the last snapshot of each shows its last update. The cycle counts are those of the runs on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 16 50 16 18

   * - run
     - stimulus
     - own checks
     - covers
   * - ``+test=workload +seed=1``
     - Price bases of all 128 instruments written, the book of 42 filled, then eight load phases of one update a cycle in the sustained workload's traffic: uniform over all instruments and levels with 12% zero quantities, every third update on the best four levels of instrument 5, with no spacing between updates of one bank. The first phase takes about 12,000 cycles with the traffic of seed 1, and seven phases of about 2,000 cycles follow with the traffic of seeds 2 to 8. All instruments walked back to back, ``snap_ready`` high, a price-base write and two register reads every 1,000 cycles. About 32,000 cycles.
     - Prints ``FIGURE ingest_cycles`` and ``FIGURE ingest_accepted`` over all phases (the ``ingest_rate`` goal needs them equal) and ``FIGURE snapshot_cycles``, the longest complete full-book snapshot of the run from its header to its last data beat. The trailer revision also prints ``FIGURE trailer_snapshot_cycles``, from the header to the trailer beat. ``FIGURE load_start_ns`` and ``FIGURE load_end_ns`` bound the phase of seed 1 alone, the window for power. A ``WORKLOAD`` line gives each phase's accepted and offered updates, its full books, how many took more than 9 cycles and the longest. Held ingest and long full books are reported there and left to the goals (see Sustained workload).
     - R1, R11, throughput, activity for power
   * - ``+test=bank_rate +seed=2``
     - The walker holds group 1 (schedule 9 to 125, stride 4) while every update goes to instrument 5, first in the R1 cycle bid 0, ask 0, bid 1, ask 1, then on its best four levels. Instrument 5 is walked afterwards. Then every bank of instruments 64 to 67 takes bursts of 2 to 15 updates at full rate on one word, its two levels in turn or one level repeated, first with the walker stopped and a pause between words, then while the walker holds the bank's group, when each bank keeps to one word. A walk of the instrument follows each pass. Then every bank of instruments 80 to 83, one bank at a time, takes three updates on three words while the walker holds the bank's group (schedule ``72 + g`` and ``76 + g``, stride 4), an update on a fourth word, which fills its pending queue, and eight more on that word at full rate, its two levels in turn or one level repeated. Each of the four rounds a bank follows one lone update on the bank with the walker stopped. Then every bank of instruments 96 to 99 takes one update on a word and three on another, in four rounds, and each instrument is walked twice. Last, for each group the walker alternates between ``72 + g`` and ``76 + g``, and after each header of ``72 + g`` every bank takes one or two words of ``80 + g`` and then one update of ``76 + g``, which waits behind them at the walker's check of ``76 + g``, in each of the four entries over four rounds.
     - Ingest never held in the one-word bursts, nor in the fourth-word runs, where every update after the first merges into the queued word. The settling walks of instrument 5 alone, of the one-group schedules and of instruments 64 to 67 alone give the walk timing check its cases, and the run fails unless at least one walk of each kind (after ``enable``, of another instrument, of the same instrument) was timed. In the RTL of commit 2fe0dec the check times 9, 71 and 8 of them (68 of another instrument in the trailer revision). The lone update moves the engine's queue by one entry, so the fourth word takes every entry of every engine. Content catches an update merged into a pending entry in the cycle that writes it: the four rounds put every entry of each bank engine at the head that is written as the fourth update arrives.
     - R1, bank engines
   * - ``+test=freeze_window+pass_wrap +seed=3``
     - Instruments 64 to 79 walked under one update a cycle, every second one on instrument 70.
     - No abort and no rewalk.
     - R3
   * - ``+test=drain+pass_enable +seed=4``
     - Schedule of instrument 60 alone, every update on it (best eight levels, then one word, then any level), then a schedule of 58 and 60.
     - At least three complete snapshots of 60. The next snapshot starts within 40 cycles of the last one while ``snap_ready`` is high (a drain whose banks have room, the freeze lead and the read pipeline).
     - R2
   * - ``+test=drain_edges +seed=5``
     - Schedule of 12 (full book) and 13. Six updates of 13 on two levels of one word and on the ask side, one level written three times and once emptied, started at each of 24 offsets after the header of 13 and 18 offsets after the header of 12. Then the drained-pattern sweep and the last-pop meeting (below) on every bank of instruments 100 and 101, each walked in turn with a full book of its group (104, 105). Last, the last-pop meeting at offsets 1 to 3 on every group, with full books of 106 and 107, so that it meets every entry of every engine through both drain ports. About 40,600 cycles (43,200 in the trailer revision).
     - Same 40-cycle bound during the offsets. Content catches a drained delta that lands after a newer update, also when the newer update meets the drain's last pair.
     - R5, drain and bank engines
   * - ``+test=overflow+pass_rewalk +seed=6``
     - Schedule 16 to 19 with full books ahead of 18. Fourteen updates of 18, mostly on one level with rising quantities, at each of 18 offsets after the header of 17, the last four with random back-pressure. The same bursts 12 times more while 16 drains eight deltas on one of its banks, so that the walk of 18 is frozen while two other slots are taken and overflows in the third. Then every update on 18 with ``snap_ready`` high.
     - At least one abort. Rewalk holds last at most 10 cycles, rewalks occur and complete. Counters at rest.
     - R4, S1 (the ninth update reaches the book in order), abort and rewalk rules
   * - ``+test=schedule+pass_schedule +seed=7``
     - Schedules (0, 31, 1), (3, 31, 7), (20, 25, 0), (30, 20, 3), (120, 127, 3), (77, 77, 1), (125, 127, 5) and (0, 127, 127) rewritten while walking. One-instrument and two-instrument schedules under traffic. ``enable`` cleared and set at random points. The schedule rewritten from (30, 31) to (26, 27) at each of 10 offsets after the header of 30, with every third update on 31. Then six random phases of schedule, traffic, hot instrument, back-pressure, price-base writes, register reads and resets.
     - 40-cycle bound for the short schedules, ``STATUS.walking`` after a stop.
     - R6, R8 (schedule rewrite between freeze and header)
   * - ``+test=resets+pass_core_reset+pass_axi_reset +seed=8``
     - Walking with traffic and random back-pressure. Three core resets alone (8 to 19 cycles, after one and after two SCHEDULE writes) and three register resets alone (8 to 11 ``axi_clk`` cycles) at random points of a snapshot, each followed by register accesses from the first cycle after release while an update stays offered. Register reset at each of 10 offsets after the header of 8 in a schedule of 8 and 9. Both resets together. Then ``test_mode`` high with ``scan_en`` low and both resets high, with traffic, register reads and the settling walk.
     - Registers back to their reset values, walking stops and resumes. In test mode the registers answer and the block walks as in functional mode, since test mode only bypasses the reset synchronizers. No reset is applied in test mode, because the bypass changes its timing.
     - reset of each domain alone and an access right after it, R8 (register reset between freeze and header), test mode with both resets released
   * - ``+test=reset_transfer +seed=9 +verilator+rand+reset+2 +verilator+seed+9``
     - Both resets at their minimum length (8 ``clk`` and 8 ``axi_clk`` cycles) from a random start state. Then a price-base write whose length L is measured, and for every offset from 0 to L + 1 cycles a write cut by both resets, by the core reset alone and by the register reset alone, each at minimum length. Each base is read back, and the instruments are walked with traffic at the end. About 11,000 cycles, most of them the 28 init sweeps that the offsets need.
     - Read-back old or new as the response allows.
     - resets at minimum length, together and alone, in each cycle of a transfer between the clocks
   * - ``+test=backpressure +seed=10``
     - Schedule 40 and 41 with every update on one word of 40 until it is rewalked, then ``snap_ready`` held low for 1,000 cycles. Then ``snap_ready`` high one cycle in four with instruments 32 to 39 under one update a cycle, every third on 33. Then random back-pressure.
     - Ingest high in every cycle of the stall after the first four. Every instrument walked, and every one but the hot one completes a snapshot.
     - R9, S5
   * - ``+test=review +seed=11``
     - Schedule 20 and 21 while every second update goes to the eight words of one bank of 21 and the rest to other instruments of its group. A price-base write of 23 and five updates of it at each of 22 offsets after its header, across its sequence read. Eight updates of 19 on the eight words of one bank, then six more, at each of 14 offsets after the header of 18. Then the drained-pattern sweep and the last-pop meeting on every bank of instruments 102 and 103, walked in turn with 106 and 107. About 27,000 cycles.
     - Header base old or new and one base for every record.
     - S2, S3, S4
   * - ``+test=axi +seed=12``
     - Every register and eight unmapped addresses: reset values, all-ones writes, byte strobes, writes to read-only addresses, the three channel orders with gaps and held responses, two queued requests of each kind, price-base writes with strobes, a read and a write of one register at once, price-base accesses during a core reset and its sweep, and three pairs of back-to-back price-base writes under one update a cycle. Last, 256 updates at one a cycle over instruments 0 to 127 and back keep the sequence memory's write port busy behind a parked write while two price-base writes to one instrument follow.
     - Exact reset values, SLVERR during the reset and sweep, counters 0 after it, ``STATUS.walking`` seen 1 while walking, ingest never held during the writes, and behind the busy write port OKAY for the first write and SLVERR for the second.
     - S3, S6, register behaviour

Chained walker tests
~~~~~~~~~~~~~~~~~~~~

Seven directed tests are chained behind four of the runs, because the sign-off command takes twelve runs at most. Each starts from both resets at their minimum length. They hold the walker, the drain and the bank engines to the rules above where the walker owes three rewalks, meets a schedule restart and an overflow in one cycle, ends a rewalk's hold late, aborts a rewalk that waits for its group's engines or overflows in its header's cycle, leaves a draining queue unpopped while a rewalk's overflow waits at the port, or gives a full engine too few cycles. On the RTL of commit 133324f the first three and ``group_retire`` fail in both revisions, on that of commit cf7b287 ``rewalk_stream`` and ``rewalk_header`` fail in both, ``rewalk_header`` also fails on a copy of commit 5be7b61 whose steer holds only after the header's cycle, and on the RTL of commit dde5d9e ``rewalk_drain`` fails in the trailer revision (see Misses and weaknesses).

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - test
     - chained behind
     - stimulus and own checks
   * - ``owed_rewalks``
     - ``overflow``, ``pass_rewalk``
     - Schedule 113 to 115 with full books, ``snap_ready`` high one cycle in six, and one update a cycle, on the three instruments in turn. Every walk and every rewalk overflows after its header and ends with an abort beat, so aborted rewalks wait for a scheduled walk, whose abort makes three rewalks owed at once. Runs for 60 headers. Three rewalks must have been owed at once.
   * - ``schedule_cut``
     - ``schedule``, ``pass_schedule``
     - Schedule 108 to 111 (``SCHEDULE`` 0x0001_6F6C) with books about 70% full. In each of 16 rounds the stream stalls for 12 cycles from ``d`` cycles after the header of 111, twelve updates of 109 on distinct levels follow, and the same ``SCHEDULE`` value is written ``e`` cycles after them, with ``e`` from 2 to 5 and ``d`` from 6 to 9 (4 to 7 in the trailer revision, whose stream lags the walker). In some rounds the restart reaches the walker in the cycle in which the ninth update overflows the queue of 109 ahead of its header. A header must follow every write.
   * - ``rewalk_hold``
     - ``backpressure``
     - Schedule of 24 alone with a full book and every update on its ask levels 6 and 7 in turn. First 2,000 cycles in which each offered data beat stalls the stream for 1 to 40 cycles with probability one half. Then 72 rounds in which the stream stalls for 40 cycles after a header of 24 (without ``rewalk``, then with it), takes 1 to 3 beats and stalls again for 1 to 12 cycles, which ends the stall in each cycle around the ninth update of a rewalk whose header has been sent. A rewalk must have held ingest.
   * - ``rewalk_stream``
     - ``backpressure``, ``rewalk_hold``
     - Schedule of 11 alone with a full book, ``snap_ready`` high throughout, and for 6,000 cycles one update of 11 a cycle on the eight words of one bank in turn, so that no two in a row share a word. Every walk overflows, and each rewalk's first read waits for the bank's pending queue. At least 10 rewalks, none aborted, and no hold longer than 30 cycles, the bound for one instrument on one bank (at most ten entries ahead, 2 x 10 + 10).
   * - ``rewalk_header``
     - ``backpressure``, ``rewalk_hold``, ``rewalk_stream``
     - Schedule of 26 and 30 (group 2, full books), walked afresh from a write that sets ``enable`` in each of 99 rounds. Sixteen updates of 30 on one word overflow its first walk. The stream stalls from ``a`` to ``e`` cycles after the write while nine updates on the eight words of one bank of 30 abort its rewalk, so the walk of 26 goes next, and the abort's drain keeps that bank's pending queue full while 26 is read, so the next rewalk of 30 is frozen well ahead of its header. Nine updates of 30 at one a cycle from ``d`` cycles after the write put the ninth queued update in each cycle around that header, with ``a`` of 18, 22 and 26, ``e`` of 35, 38 and 41 and ``d`` from 44 to 54. The stream accepts from the header of 26 on. Every round must show a rewalk of 30 after a header of 26, and none of them may be aborted.
   * - ``rewalk_drain``
     - ``backpressure``, ``rewalk_hold``, ``rewalk_stream``, ``rewalk_header``
     - Schedule of 98 and 102 (group 2, full books), walked afresh from a write that sets ``enable`` in each of 16 rounds, with ``snap_ready`` high throughout. From ``d`` cycles after the header of 98, with ``d`` from 0 to 15, 200 updates follow at one a cycle, each of 98 or 102 in one fixed order (99 of them of 102), update ``n`` on side ``n`` mod 2 and word ``(n >> 1)`` mod 4 of bank position 3, so that both instruments keep overflowing. The drain of 102 then pops slowly into that bank's full pending queue while a walk of 98 aborts, and the rewalk of 98 that follows holds its overflowing update at the port, in the trailer revision also while its reads wait for the trailer of 102. A round in which ingest is held and no beat is offered for 400 cycles fails as a hang, and both resets then clear it before the next round. At least one rewalk a round, and none aborted.
   * - ``group_retire``
     - ``bank_rate``
     - Schedule 1 to 61, stride 4, with all sixteen books full, so that the walker reads group 1 in eight of every nine cycles. One update a cycle, each on another word of bank position 2 of group 1, from instruments 65 to 125 in turn. Over a window of 3,000 cycles an update must be offered in every cycle and at least 1,000 accepted, one for each entry that the bank retires every three cycles (Snapshot cycler specification, Worst cases), and no snapshot may take more than 25 cycles.

Sustained workload
~~~~~~~~~~~~~~~~~~

The workload offers an update in every cycle, uniform over instruments and levels with 12% zero quantities, and every third update goes to one of the best four levels of instrument 5, while every instrument is walked in index order and the stream accepts. Updates of one bank on different words are not spaced apart. A walk blocks the read-modify-writes of its group's banks for nine cycles, so a bank's pending queue can take four distinct words during a walk. A fifth word is then held at ingest until the engine has read and written its head, and a full engine takes two cycles from the walker (Snapshot cycler specification, Worst cases). The goals ``ingest_rate`` (at least 1) and ``bench_snapshot_cycles`` (at most 9) hold this traffic to one update a cycle and nine-cycle full books all the same.

Seed 1's phase keeps the power window, 2,486 to 13,118 ns with 12,493 updates in the base revision and 2,486 to 13,130 ns with 12,507 updates in the trailer revision. Seven shorter phases follow it under the same schedule without a pause, each with the traffic generator seeded afresh from the next seed, so that the goals are judged over eight seeds in one run. The run reports held ingest and long full books in its ``WORKLOAD`` lines and does not fail on them, because the sign-off command records neither the figures nor the activity of a failing run, and the goals then could not judge them. A goal that the figures miss stays open with its figure (see Misses and weaknesses).

On the repaired walker (commit 9dc83f6 and later) sign-off's bench check (``--only design,bench``) gives the following per phase. The base revision accepts 27,046 of 27,049 updates (``ingest_rate`` 0.99989) with ``snapshot_cycles`` 13 in 32,385 cycles, and the trailer revision 27,193 of 27,197 (0.99985) with ``snapshot_cycles`` 9 and ``trailer_snapshot_cycles`` 10 in 32,781 cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 26 20 26 18

   * - seed
     - base, accepted of offered
     - base, full books over 9 cycles, longest
     - trailer, accepted of offered
     - trailer, longest, to the trailer
   * - 1
     - 12,493 of 12,493
     - 0 of 851, 9
     - 12,507 of 12,507
     - 9, 10
   * - 2
     - 2,070 of 2,072
     - 0 of 226, 9
     - 2,072 of 2,072
     - 9, 10
   * - 3
     - 2,123 of 2,124
     - 1 of 232, 11
     - 2,070 of 2,072
     - 9, 10
   * - 4
     - 2,072 of 2,072
     - 0 of 228, 9
     - 2,072 of 2,072
     - 9, 10
   * - 5
     - 2,072 of 2,072
     - 0 of 228, 9
     - 2,072 of 2,072
     - 9, 10
   * - 6
     - 2,072 of 2,072
     - 1 of 229, 13
     - 2,132 of 2,134
     - 9, 10
   * - 7
     - 2,072 of 2,072
     - 1 of 228, 11
     - 2,134 of 2,134
     - 9, 10
   * - 8
     - 2,072 of 2,072
     - 0 of 229, 9
     - 2,134 of 2,134
     - 9, 10

A probe inside the design (``make workload-probe``, which builds the bench with Verilator and reads the bank engines and the walker) gave the cause of each case on the RTL of commit 133324f, before the walker's repair. It is no part of the sign-off bench. With ``PROBE_SEEDS=1`` it runs the same eight phases, and its cycles equal those of the bench.

.. list-table::
   :header-rows: 1
   :widths: 8 12 32 48

   * - seed
     - revision
     - at the ports
     - cause
   * - 2
     - base
     - Ingest held for 2 cycles at cycle 16,733.
     - Engine 7 took four distinct words, one of them the hot instrument's, while the walker read group 1. The fifth word came in the walk's last read, and the engine read and wrote its head in the two cycles after it.
   * - 3
     - base
     - Full book of 53 in 11 cycles, and ingest held for 1 cycle at cycle 18,389.
     - Engine 7 full with four distinct words, one of them the hot instrument's, from the sixth read of the walk of 53. The walker gave it two cycles, and the fifth word, offered in the first of them, waited for the write.
   * - 6
     - base
     - Full book of 97 in 11 cycles.
     - Engine 6 full with four distinct words, one of them the hot instrument's, from the fifth read of the walk of 97, which gave it two cycles.
   * - 3
     - trailer
     - Ingest held for 2 cycles at cycle 18,396.
     - Engine 4 full with four distinct words, one of them the hot instrument's, after a walk of group 1, and a fifth word offered.
   * - 6
     - trailer
     - Ingest held for 2 cycles at cycle 24,158.
     - Engine 12 full with four distinct words of uniform traffic after a walk of group 3, and a fifth word offered.

Every case is one that the specification allows, a pending queue that took four distinct words during one walk. Each long full book had a single yield of two cycles. The trailer revision showed no long full book, since the packer's buffer hides the cycles taken from the walker while the walker runs ahead of the stream, although its engines were full in 56 cycles of the load.

On the repaired walker the probe (``PROBE_SEEDS=1``) finds the same three held cycles, and each long full book stretched by yields to an engine of the walked group with four distinct words queued: one yield of two cycles for the 11-cycle books of seeds 3 (engine 7) and 7 (engine 6), and two for the 13-cycle book of instrument 97 in seed 6 (engine 6), since the walker now gives a full engine two cycles after each read.

On the RTL of commit 4642925 the probe measured how often the allowed cases occur in this traffic, with seeds 1 to 40 and one load phase of about 12,500 updates each, about 500,000 updates for each revision. The base revision held ingest 21 times (32 cycles), about once in 24,000 updates, and 37 of 33,840 full books (0.11 %) took 11 to 13 cycles, about one a load phase. The trailer revision held ingest 22 times (27 cycles) and gave one long full book, that of seed 7, since the packer's buffer hides the cycles taken from the walker while the walker runs ahead of the stream. Every hold but one found a queue full with four distinct words. The other (base, seed 15) found three words and a drained delta that took the last entry, which the specification also allows, because drained deltas enter ahead of ingest. Three of the long full books (base seeds 14 and 27, trailer seed 7) contain the third cycle, which commit 36e45f8 removed (see Misses and weaknesses). From commit 36e45f8 to commit 133324f the ingest driver kept updates of one bank on different words four cycles apart, which leaves at most three words in a queue during a walk. With that spacing, seeds 1 to 40 (five runs of eight phases) gave no hold, no long full book and no cycle with a full pending queue on either revision, and every phase passed with 26,935 of 26,935 updates accepted and ``snapshot_cycles`` 9 (27,055 of 27,055, 9 and 10 in the trailer revision). The spacing is not part of the workload's traffic and was removed.

Drained-pattern sweep
~~~~~~~~~~~~~~~~~~~~~

The sweep walks an instrument ``j`` of one group in turn with a full book of the same group, so that ``j`` drains while the walker reads that group. Each pattern is sent after the header of the other instrument, which puts it in the walk of ``j`` that follows, and ``j``'s next walk shows the result. The other updates of a pattern fall on the next bank, so that the engine of bank ``k`` sees one delta of each drained pair. Every bank of the group takes every pattern.

.. list-table::
   :header-rows: 1
   :widths: 12 64 24

   * - pattern
     - updates of ``j`` on bank ``k``
     - rounds
   * - 0, 1
     - Two halves of one word, upper first in four rounds and lower first in four, as the first (0) or second (1) delta of each drained pair. Each round allocates one entry, so the rounds merge into every entry of the engine.
     - 8 each
   * - 2, 5
     - One level in three of every four updates, 12 updates sent as the drain starts, so that an update of that level meets the last pop behind a drained pair whose second (2) or first (5) delta is on that level. The last update is on the next bank.
     - 2 each
   * - 3
     - Pairs of one pending word and one new word, so that the pending queue fills one entry a pair while the walker reads the group and the last pair finds it full.
     - 4
   * - 4
     - The eight words of the bank, then six more on the same words.
     - 2
   * - 6
     - Seven words, which fill the engine and hold the drain's second buffer stage, and one level of the next bank in the last drained pair, then an update of that level after the last pop, which must wait behind the buffered delta.
     - 4
   * - 7
     - Twelve different levels sent as the drain starts, so that the drain pops deltas written in the cycle before, each the last value of its level.
     - 4

Last-pop meeting
~~~~~~~~~~~~~~~~

The interface specification applies every update of an instrument in arrival order, also one that arrives as the drain of its queue ends and goes straight to the book. The meeting fills the book of ``j`` and walks it in turn with the full book of another instrument of its group, so that every snapshot has nine beats and the stream timing repeats from round to round. Each round waits for two headers of the other instrument and then sends four updates of ``j``, which go to the queue of the next walk of ``j``. Two of them are on one level of bank ``k``, as the first delta of each drained pair or as the second, and the other two are on bank ``k + 1``. A fifth update of the same level follows at one of five offsets across the end of that walk's drain, and at one of them it meets the last pair. At that offset every round leaves one entry in the engine of bank ``k``, so its four rounds put the level's entry in each of the four places. The next walk of ``j`` must show the fifth update. Each bank takes both orders, five offsets and four rounds, 40 rounds a bank.

Trailer revision
----------------

In the trailer revision every run above runs unchanged, and the checker judges each trailer beat against its model book.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - item
     - checked at every trailer beat
   * - beat
     - Only inside a snapshot, which it ends. Marked last, ``snap_count`` and ``snap_side`` 0, and no reserved bit set.
   * - side totals
     - ``bid_quantity``, ``ask_quantity``, ``bid_levels`` and ``ask_levels`` equal the sums of quantities and the counts of non-empty levels of the model book at the header sequence.
   * - drain range
     - With ``none_queued`` both sequences are 0. Otherwise ``first_sequence`` is the first update of the instrument after the header sequence, and ``last_sequence`` an update of it from that one on that was accepted at least five cycles before the trailer was first offered. The range is held exactly when the trailer was first offered two or more cycles after the last data beat, or the header of an empty book, was taken, and when the last update of the instrument accepted by then was followed by another update, accepted at least four cycles before the offer, with ``upd_ready`` high in the next cycle (Interface specification, Drain range). ``none_queued`` must then be set exactly when no update of the instrument after the header sequence was accepted five or more cycles before the offer, and ``last_sequence`` must be the last such update.
   * - next header
     - The next header of the instrument carries a sequence no lower than the ``last_sequence`` of its last trailer.

Ten of the twelve runs are followed by a directed run of the trailer revision, named by ``+trailer=NAME``. The directed runs are the module ``trailer_tb`` in ``tests/trailer/trailer_tb.sv``, placed inside the testbench. Once the base run has ended, a directed run takes over the inputs from the state that the base run left, holds both resets low for 16 ``clk`` cycles, writes the price bases of instruments 0 to 15 and walks them (schedule 0 to 15 unless stated) under its own traffic, 60 % of cycles by default. It stops the traffic after 60 trailer and abort beats (``drain_end`` after its sweep), lets the stream settle and reads the counters. The checker judges the ports throughout. A directed run takes its seed from ``+trailer_seed``, or else from ``+seed``, and fails after 40,000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 20 14 42 24

   * - base run
     - directed run
     - stimulus
     - own checks
   * - ``bank_rate``, seed 2
     - ``full``
     - All 16 books filled, then 15 % traffic without zero quantities, 30 % of it on instrument 3.
     - At least 40 full books, one at least every 10 cycles.
   * - ``freeze_window``, seed 3
     - ``fulldrain``
     - All 16 books filled, then one update a cycle without zero quantities, 40 % of it on instrument 7 over all its levels.
     - At least 30 full books, one at least every 10 cycles.
   * - ``drain``, seed 4
     - ``hot``
     - 90 % traffic, half of it on instrument 5, with bursts of six, ``snap_ready`` 85 %.
     -
   * - ``drain_edges``, seed 5
     - ``empty``
     - Traffic on instruments 0 to 7 only, schedule from 8. The schedule is rewritten eight times while walking (strides of 0, 3, 4, 15 and 127, one group, ``first`` above ``last``), and ``enable`` is cleared and set twice.
     - At least 8 empty books and 4 trailers with ``none_queued``.
   * - ``overflow``, seed 6
     - ``stalls``
     - 80 % traffic, 40 % of it on instrument 2, ``snap_ready`` 40 %.
     -
   * - ``schedule``, seed 7
     - ``overflow``
     - One update a cycle, 90 % of them on instrument 6.
     - At least one abort.
   * - ``resets``, seed 8
     - ``onebank``
     - 90 % traffic, 60 % of it on the eight words of one bank of instrument 4, ``snap_ready`` 90 %.
     -
   * - ``reset_transfer``, seed 9
     - ``single``
     - Schedule of instrument 9 alone, every update on it, one a cycle.
     - A delta pushed during a drain.
   * - ``backpressure``, seed 10
     - ``workload``, seed 1
     - One update a cycle, a third of them on the best four levels of instrument 3.
     -
   * - ``axi``, seed 12
     - ``drain_end``
     - Instruments 4 and 8 of group 0 walked in turn (schedule 4 to 8, stride 4) under one update a cycle on instruments 16 to 127 outside group 0, so that no bank of 4 is full while it drains. After each header of 8, a set of base deltas of 4 and one update of bid level 0 of 4 are sent: no base delta, three on the other bid words of the level's bank, or seven on four banks, eleven rounds each. The first two rounds send the update with the base deltas and find the lead of the trailer of 4 over the header of 8, and the other nine move the update by one cycle a round, from nine cycles before that trailer to one cycle before it. About 1,600 cycles.
     - The update is never in the range when it was accepted in the four cycles before the trailer, and it is in the range when it was accepted earlier and the trailer waited for the drain with the port seen to pass it on. At least three rounds on each side, with the update both four and five cycles before the trailer (12 and 14 on the RTL).

Every directed run also checks each beat against its own model book, every header against the schedule, each trailer's fields as in the table above with the drain range for order only, and that a beat holds until it is taken. At rest ``SNAPSHOTS`` must equal the trailers, ``ABORTS`` the abort beats, and ``OVERFLOWS`` must lie between the abort beats seen and the updates accepted. Every run but ``empty`` must show a delta queued during a walk. The ``ID`` register reads 0x5343_0801.

R10 is exercised by ``single`` and ``overflow``, which push deltas while a drain runs, and the end of the range by ``drain_end``. The periods between full books and the waits for the trailer are given in the Microarchitecture document (Trailer revision, Buffer and drain wait).

The trailer revision's configuration adds the goal ``bench_trailer_snapshot_cycles`` of at most 10, one cycle above the ``bench_snapshot_cycles`` goal of at most 9 that both revisions keep. Both are judged on the longest full book over the eight load phases of the workload run.

Results
~~~~~~~

The figures below come from the release runs that ``make signoff RELEASE=1`` ran from a clean checkout of commit 8ea33fc, ``release-1.1-base`` of the base revision on ``route-17`` and ``release-1.1-trailer`` of the trailer revision on ``trailer-11``, both on the RTL of commit 36e45f8 and the final testbench. Both gave SIGNOFF PASS.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - check
     - base revision, ``release-1.1-base``
     - trailer revision, ``release-1.1-trailer``
   * - bench items passed (the twelve runs, the single ``dut``, both clock periods and the reset)
     - 16 of 16
     - 16 of 16
   * - workload, updates accepted of offered, seeds 1 to 8
     - 26,935 of 26,935
     - 27,055 of 27,055
   * - ``snapshot_cycles``
     - 9
     - 9
   * - ``trailer_snapshot_cycles``
     -
     - 10
   * - coverage, lines and branches
     - 97.3 %, 97.9 %
     - 97.1 %, 97.5 %
   * - mutants, all
     - 27 of 30
     - 26 of 30
   * - mutants, control
     - 18 of 20
     - 18 of 20
   * - gate-level runs, synthesized and final netlists
     - 24 of 24
     - 24 of 24
   * - goals
     - 4 of 4
     - 5 of 5

Before commit 2a396d3 the trailer revision's ``workload`` run failed, in the function runs of the bench change (commit e7e78fb). Ingest was held in two cycles where the traffic allows no back-pressure:

.. code-block:: text

   ERROR cycle 7252: ingest held where the traffic allows no back-pressure
   ERROR cycle 10956: ingest held where the traffic allows no back-pressure
   ERROR cycle 15431: ingest accepted 12505 of 12507 offered updates

The cause was in the bank engine, which both revisions share. An engine refused a new word in the cycle in which it wrote its queue head, because it counted no room for the entry that left in that cycle. Since commit 2a396d3 ``rtl/bank_engine.sv`` counts that entry as free (``free = DEPTH - count + writing``), so the engine takes a new word in that cycle. The trailer revision's coverage, mutant, gate-level, power, drop and goal checks, which need every run to pass, ran for the first time in ``signoff-07``.

Transaction log
---------------

With ``+log`` the checker prints one line per accepted update (``LOG UPD``), accepted beat (``LOG BEAT``), write and read response (``LOG AXIW``, ``LOG AXIR``) and reset pulse (``LOG RST``, with the first ``clk`` edge at which the reset was sampled low and the first at which it was sampled high), and ``LOG END`` at the end. Cycles count rising edges of ``clk`` from time 0. The reference model in ``model/`` reads such a log and judges it on its own, which gives a second, independent check of every run.

Netlist equivalence
-------------------

The sign-off command's ``rtl`` check proves the final netlist of the layout against the RTL, and its ``equiv`` check proves it against the synthesized netlist, both with ``scan_en`` and ``test_mode`` at 0. Both passed on both final layouts (``release-1.1-base`` and ``release-1.1-trailer``). CI proves the last netlist of its own flow, the routed database after the timing ECO, against the RTL with the project's own proof (``make equiv``), with ``scan_en`` and ``test_mode`` held at 0 and the scan outputs left out. The clock gates that the tree step copied are joined back to their gates first, each only where its clock, enable and test enable are shown equal to its gate's, so the join hides no difference. Scan shift is simulated on the final layouts by the scan flush (``make scan-flush-final``) and on the last database of CI by ``make scan-flush-ci``, and scan capture is compared by no check.

Mutation check
--------------

The sign-off command draws 30 mutants over the RTL and 20 in control logic, and a mutant counts as caught when a run fails or hangs. The rates below come from the sign-off command's mutation check, with the default draw and with ``--seed 2``. The first two rows were judged with ``--only bench,coverage,mutants``, the earlier testbench on the RTL of its own commit for seed 1 and on the RTL of commit a211196 for seed 2, where the draws differ in one mutant. The last row was judged with ``--only mutants`` at commit a211196, on the same RTL and the same draws. On the RTL of commit 2a396d3 the whole sign-off ``signoff-06`` caught 26 of 30 and 18 of 20 of the default draw, with the same survivors. The second draw has not been run on that RTL.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - testbench
     - seed 1, all
     - seed 1, control
     - seed 2, all
     - seed 2, control
   * - before the bank, drain and reset-timing tests
     - 23 of 30
     - 12 of 20
     - 23 of 30
     - 15 of 20
   * - with them
     - 25 of 30
     - 16 of 20
     - 25 of 30
     - 18 of 20
   * - with the fourth-word runs, the last-pop meeting and test mode
     - 26 of 30
     - 18 of 20
     - 26 of 30
     - 19 of 20

On the RTL of commit 36e45f8, which changed the bank engines and the walker, the draws differ from the earlier ones, and the rates below come from ``--only mutants`` runs of each revision at the commit named, with the default draw and with ``--seed 2``, and from the whole sign-off ``signoff-08``. The release runs ``release-1.1-base`` and ``release-1.1-trailer``, on the testbench of commit 8eedf39 as rewritten without change of behaviour in commit 4c94c93, draw the default mutants again and give that testbench's default rates (27 of 30 and 18 of 20 base, 26 of 30 and 18 of 20 trailer). The testbench of commit 825ae40 holds the walk timing check, the exact drain range and the multi-seed workload. That of commit 8eedf39 adds the queued walked update in ``bank_rate``, the busy sequence port in ``axi`` and the repeated last-pop meeting in ``drain_edges``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - revision and testbench
     - default, all
     - default, control
     - seed 2, all
     - seed 2, control
   * - base, 825ae40 (and ``signoff-08`` for the default draw)
     - 26 of 30
     - 18 of 20
     - 26 of 30
     - 18 of 20
   * - base, 8eedf39
     - 27 of 30
     - 18 of 20
     - 26 of 30
     - 19 of 20
   * - trailer, 825ae40
     - 26 of 30
     - 18 of 20
     - 26 of 30
     - 18 of 20
   * - trailer, 8eedf39
     - 26 of 30
     - 18 of 20
     - 26 of 30
     - 19 of 20

On that RTL the survivors of the base's default draw are 10, 14 and 23 and control 104 and 105, of the base's second draw 0, 2, 25 and 29 and control 106, and of the trailer's second draw 0, 2, 28 and 32 and control 109. By the mutation report's description each matches a survivor argued in the tables below (base default 10, 14, 24 and 104, 105; second draw 0, 2, 25, 29 and 107). Those arguments were made on the earlier RTL and were not repeated on this one. The trailer's default draw left 11, 13, 15 and 24 and control 105 and 106 on both testbenches, the changes argued under Mutants on the trailer revision.

The bars are 85 % of all mutants and 70 % of control mutants, and both draws meet both. The fourth-word runs catch mutants 21 and 93 of the default draw, an update that no longer merges into one entry of an engine, because the engine then needs a new entry for every update of the fourth word and holds ingest. The last-pop meeting catches 91 of the default draw and 97 of the second, a drained delta that no longer merges into one entry, because the newer update then merges into the older entry, which is written first. Test mode catches 18 of the second draw, a reset bypass that holds the register domain in reset while its reset pin is high.

The survivors of both draws are the following. A mutant is called equivalent here when no input sequence at the ports can change an output, by the argument given, which the sign-off command's own proof did not complete.

.. list-table::
   :header-rows: 1
   :widths: 10 34 56

   * - draw, number
     - change
     - why no run fails
   * - 1, 10
     - ``seq_base_mem``: an answered price-base access returns to idle instead of the answer state
     - Equivalent. The answer sets the acknowledgement in the same cycle, and idle starts an access only while the acknowledgement is low, so idle waits for the request to fall exactly as the answer state does. The index and data that idle captures meanwhile are captured again in the cycle that starts the next access.
   * - 1, 14
     - write clock of delta-queue memory 3 inverted
     - Equivalent in the RTL. The write lands half a cycle earlier with the same address and data, and only a read of that address in the same cycle could see it, which the drain never enables: it takes that data from the write of the cycle before.
   * - 1, 24 and 105
     - the walker checks the next walk also in its freeze cycle
     - Equivalent. Every update of the instrument steered from the freeze cycle on goes to its queue, so the book-bound updates that the check looks for can only leave the dispatch stage, the drain buffer and the engines after the freeze. A check that passes in the freeze cycle passes in the next one, where the design starts it, and every decision that uses the check is the same. Mutant 24 also marks the next walk checked before its freeze, which the freeze clears.
   * - 1, 104
     - a bank engine counts a drained input in every cycle
     - Equivalent. With no drained input nothing is needed, so the room signal is high and the engine's acceptance of a dispatched update and its request are unchanged. Only an assertion term differs.
   * - 1, 28
     - the walker's group request for the next walk (``next_needs``) no longer takes a check of that walk that passes in the same cycle, only one that passed before
     - Not equivalent, although it was first taken to be. A walk starts one cycle later when no walk is in progress, so the first header after ``enable`` comes 9 cycles after the write response instead of 8, and a one-instrument schedule shows a header every 15 cycles instead of 14. The walk timing check catches it: with the change applied by hand to a copy of the RTL, ``bank_rate`` (10 errors, the first ``header of 9 presented in cycle 3367, expected in cycle 3366``), ``overflow`` and ``axi`` fail. The sign-off command's mutation check has not been run with the new check.
   * - 1, 29 on the RTL of commit 949e266
     - ``bank_engine``, line 273: entry 3 of engine 4 (group 1, bank position 0) taken as empty in the walker's check (``holds_instrument``)
     - Not equivalent. The walker may then read bank position 0 of group 1 while entry 3 still holds an update of the walked instrument, and the snapshot lacks that update. A probe inside the design found entry 3 the only holder of the checked instrument in 64 cycles of the twelve runs of the earlier testbench, each time with the group free, and the engine wrote the entry before the walker's first read: 62 times the entry was the head in its write, which the read waits for, and twice the walker was still reading another group. Caught by the queued walked update in ``bank_rate``. The walker alternates between ``72 + g`` and ``76 + g`` and so holds group ``g`` from walk to walk, and after each header of ``72 + g`` one bank takes one or two words of ``80 + g`` and then an update of ``76 + g``, which waits behind them at the next check of ``76 + g``. With the change applied by hand to a copy of the RTL, ``bank_rate`` fails (2 errors, the first ``snapshot of 77 (sequence 119472146): data beat 1: side 1 count 1, expected side 1 count 2``). In the trailer revision ``drain_edges`` fails on the same copy with the earlier testbench too, and ``bank_rate`` with the new one. The sign-off command's mutation check has not been run with the new stretch.
   * - 2, 0
     - the price-base write port compares only two state bits
     - Equivalent. The state that the third bit would tell apart from the write state is never reached.
   * - 2, 2
     - one bit of the write stage forced when it supplies the first position of a drained pair
     - Equivalent. The first position popped is never the delta pushed in the cycle before: a push to a draining queue that the pops empty goes to the book instead.
   * - 2, 25
     - a bank engine asks for one more free entry for drained inputs
     - Costs throughput only. A drained pair waits only where the engine is full or would be full after taking it, so the design's own queue is full at that time, and the specification allows ingest to be held while a pending queue is full.
   * - 2, 29
     - a bank engine's head pointer resets to 1
     - Equivalent. The queue starts one entry further on with no entry valid, and every use of the head is relative to it.
   * - 2, 107
     - the freeze slot's instrument is written in every cycle
     - Equivalent. The slot last frozen is written again with the instrument it already holds.
   * - 2, 93 (control)
     - ``rtl/seq_base_mem.sv``, line 52: ``access_timer == 6'd63`` stuck at 0, so the 64-cycle limit never ends a price-base write
     - Not equivalent. A write that finds the parked register full then waits until a cycle without an accepted update, or an update of the parked instrument, and is answered OKAY after more than 64 cycles instead of SLVERR (Snapshot cycler specification, Sequence memory port). The back-to-back writes of ``axi`` draw uniform traffic over all instruments, in which that happens within the checker's bound of 96 cycles. Caught since ``axi`` ends with a price-base timeout: two writes while updates of 128 different instruments are accepted one a cycle, where the second must be answered SLVERR. With the change applied by hand to a copy of the RTL, ``axi`` fails (``write to 024 not answered within 96 cycles``, then both writes answered OKAY).

Three of the new checks depend on timing that the ports do not show. The fourth-word runs need the walker to hold the group from the first of the three words until the last update of the fourth, and the last-pop meeting needs the update to meet the last pair in one of its five offsets. On the current RTL a probe inside the design saw every engine take the fourth word in each of its four entries. On the RTL of commit 825ae40 it saw the repeated meeting in ``drain_edges`` at offset 2 of every round, in both orders and all four entries of every engine. A change of the walker's or the packer's timing by more than one cycle would move that meeting out of its window without any run failing. The queued walked update needs the walker to hold the group from one walk to the next, which the Snapshot cycler specification gives as eight reads in nine cycles for a schedule in one group (Worst cases, Walk schedule on one group). On the RTL of commit 949e266 the probe saw the update as the only pending entry of the checked instrument in each of the four entries of all 16 engines. It does not depend on the cycle in which the update is sent: sent up to 19 cycles later after the header, it still fails the change above, because an update that reaches the queue of ``76 + g`` instead is drained into the engine ahead of the next walk. The fourth-word check also reads the interface specification's hold rule for a full pending queue as applying only to an update that needs an entry of its own, as the specification's merge rule implies.

Mutants on the trailer revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trailer revision's draw numbers its mutants differently and holds changes of its own. In ``signoff-07`` its mutant check caught 24 of 30 and 18 of 20, which is short of the bar of 85 % (26 of 30) for all mutants. Each survivor was then studied on the port logs of all twelve runs. The walk timing check (Interface specification, Walk timing) now catches survivor 29, and the exact drain range (Interface specification, Drain range) catches survivor 8. The survivors of ``signoff-07`` are the following.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - trailer draw, number
     - change
     - what it changes at the ports
   * - 11, 15, 25
     - as 10, 14 and 24 of the base revision's default draw
     - Nothing, for the reasons given above for the base revision.
   * - 105, 106 (control)
     - as 104 and 105 of the base revision's default draw
     - Nothing, for the reasons given above for the base revision.
   * - 13
     - clock of the packer's gate for store entry 4 inverted
     - Nothing. The entry is written half a cycle early with the same data. A read of it in the cycle in which it is written would need the store to be written while it is full, which the packer's own assertion forbids.
   * - 29
     - as 28 of the base revision's default draw (``next_needs`` in ``rtl/walk_ctrl.sv``)
     - A walk starts one cycle later when no walk is in progress. In ``bank_rate``, with a schedule of one instrument, a header comes every 15 cycles instead of every 14. Caught by the walk timing check: with the change applied by hand to a copy of the RTL, ``bank_rate`` (10 errors, the first ``header of 9 presented in cycle 3370, expected in cycle 3369``), ``overflow`` and ``axi`` fail.
   * - 97 of ``--seed 2`` (control)
     - ``rtl/bank_engine.sv``, line 84: entry 0 of engine 11 (group 2, position 3) never mergeable for drain port a (``a_match``)
     - A drained delta then takes a new entry, and an update of its level that meets it in the engine merges into the older entry, which is written first, so the book keeps the drained value. In ``drain_edges`` the earlier meeting, on groups 0 and 1 at offsets 3 to 7, met the drain only at offset 4 and in 26 of its 64 places of engine, entry and port. Its copy in ``review``, on groups 2 and 3, was not probed. Caught since ``drain_edges`` repeats the meeting in all four groups at offsets 1 to 3. A probe inside the design saw the new stretch meet the drain at offset 2 in every round, once in each of the 128 places. With the change applied by hand to a copy of the RTL, ``drain_edges`` fails (41 errors, the first ``trailer of 102 gives quantities 1927592 and 1830185, the book 1927592 and 1830191``), and the same change at each of the 128 places fails it too.
   * - 8
     - ``rtl/snap_trailer.sv``, line 161: bit 3 of a record's slot number stuck at 1 in the choice of the record's first entry (``record_first``)
     - Only ``last_sequence``, in 11 trailers over the runs of seeds 3, 6, 7 and 8, and always short. In the nine trailers of seeds 6, 7 and 8 the trailer waited five or six cycles after the last data beat, and the update left out was accepted five cycles before the trailer. In the two of seed 3 the trailer followed the last data beat at once. Caught since the checker holds the drain range exactly (Trailer revision): the same change applied by hand fails the runs of seeds 6, 7 and 8 with ``last_sequence`` one update short, and the mutation check catches it in the run of seed 6. The two trailers of seed 3 keep the bounds and pass.

Pass number
-----------

Both revisions carry the header's ``pass`` and read ``METAL_ID`` 1 (Interface specification, Pass number), and the pass number checks and tests below are part of the bench of both. The checker counts the passes of the schedule from what the ports show. The count returns to 0 when the core reset takes effect, at the fifth ``clk`` edge that samples ``rst_n`` low, and a register reset leaves it. A header starts a pass when the schedule model places it as the walk of ``first`` and it is not a rewalk while an abort beat of the same instrument waits for its rewalk. Every header's bits 72 to 65 must equal the count after that header, modulo 256, bits 73 and above must be zero, and every read of ``METAL_ID`` must give 1. The ports leave one case open: after a ``SCHEDULE`` write whose new ``first`` is also the next instrument of the old schedule, the first header of that instrument may be the old walk or the new first. The header's own pass number then chooses, and only those two values pass.

Six directed tests are chained behind five of the runs, because the sign-off command takes twelve runs at most: ``+test=A+B`` runs ``A`` and then ``B`` in one simulation. Each starts from both resets at their minimum length and reads ``METAL_ID`` at least once.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - test
     - chained behind
     - stimulus and own checks
   * - ``pass_wrap``
     - ``freeze_window``
     - Schedule of 90 alone, then (93, 89, 3), so that every walk starts a pass. At least 260 passes and one wrap from 255 to 0.
   * - ``pass_enable``
     - ``drain``
     - ``enable`` cleared at 10 offsets after a header of a random instrument and after a header of 47, and set again, then six quick stops. After every stop the next header is ``first`` without ``rewalk`` and with the next pass.
   * - ``pass_rewalk``
     - ``overflow``
     - Schedule 36 and 37. Aborts of 36 at 24 offsets, a stream stall at 20 offsets that cuts a walk of 36 before its header, then full-rate traffic with back-pressure. Rewalks of 36 both out of turn and in their place.
   * - ``pass_schedule``
     - ``schedule``
     - Twelve ``SCHEDULE`` writes at random points of a pass, the same schedule written at 12 offsets across a freeze and its header, and (27, 31) over (24, 31) at 12 offsets, where the new first is the next instrument of the old schedule. At least 40 passes.
   * - ``pass_core_reset``, ``pass_axi_reset``
     - ``resets``
     - Core resets alone at random points of a pass, after which the first header is ``first`` with pass 1, and register resets alone, after which the first header after ``enable`` is the schedule's first with the next pass.

The schedule check takes one rewalk as the repeat of every owed walk of its instrument, so after an aborted rewalk of 36 whose next walk, again of 36, was aborted too, a single rewalk of 36 serves both. It also lets a walk of a new ``first`` belong to an intermediate schedule with the same ``first``, when two ``SCHEDULE`` writes come a few cycles apart.

The checks were seen to fail on RTL without the pass number. The bench with these checks, as the patch of commit 2b0c812 gave it, was run on the RTL of the base layers of release 1.2, which reads ``METAL_ID`` 0 and sends zero in bits 72 to 65. None of the twelve runs passed. ``axi`` failed first on ``METAL_ID`` and every other run first on the pass number:

.. code-block:: text

   fail run/test=workload,seed=1: BENCH FAIL: 3252 errors, after: ERROR cycle 2936: header of 0 (rewalk 0) carries pass 0, expected 1
   fail run/test=axi,seed=12: BENCH FAIL: 107 errors, after: ERROR cycle 297: METAL_ID reads 00000000, expected 00000001

No mutant of the pass logic (``pass_count``, ``lane_pass``, ``pipe_pass``, the increment condition or the value of ``METAL_ID``) was drawn in the four mutation draws made on it before it entered the sources, so the mutation check gives no evidence for that logic. It rests on the pass number checks and the directed tests above.

The metal-only change that first built the pass number on the base layers of release 1.2, with its own checks and sign-off configurations, is no part of the build and runs at commit a1f3ade (Floorplan, Metal-only change).

Misses and weaknesses
---------------------

The following are listed misses.

* The workload's goals on the repaired walker (commit 9dc83f6 and later, sign-off runs ``signoff-19`` and ``signoff-21``), with the workload's uniform traffic and seeds 1 to 8 (see Sustained workload). The base revision misses ``ingest_rate`` with 0.99989 (27,046 of 27,049 updates, 3 held cycles) and ``bench_snapshot_cycles`` with 13 cycles (3 of 2,450 full books over 9, in seeds 3, 6 and 7), and the trailer revision misses ``ingest_rate`` with 0.99985 (27,193 of 27,197, 4 held cycles). Each case is a bank's pending queue that took four distinct words while the walker read its group. The three goals stay open with these figures.

The trailer revision's mutant check, open in ``signoff-07`` with 24 of 30 caught against a bar of 26, passes since the walk timing check catches survivor 29 and the exact drain range survivor 8 (see Mutation check and Mutants on the trailer revision).

The workload's goals (an ingest rate of 1 and the snapshot lengths) are judged over the eight load phases of its run, with seeds 1 to 8. In these seeds the traffic holds ingest twice in each revision (3 and 4 cycles in about 27,000 updates) and stretches 2 of 2,451 full books in the base revision, in the cases that the specification allows. Over seeds 1 to 40 on the RTL of commit 4642925 the same traffic held ingest about once in 24,000 updates and stretched about one full book in 900 (see Sustained workload).

Before commit 36e45f8 a yield to a full engine could cost the walker three cycles instead of the two that the Snapshot cycler specification counts (Worst cases, Walk schedule on one group): another engine of the group started a read-modify-write in the second cycle, and the walker waited for its write (trailer seed 7 of the earlier traffic, at cycle 11,780, and base seeds 14 and 27). The walker now flags the second cycle of each yield, in which no engine starts a read. With ``make workload-probe`` on the earlier uniform traffic of seeds 1 to 16 (eight phases each, 128 phases a revision), every one of the 41 yields seen in long base snapshots cost exactly two cycles, and the trailer showed no long full book. No check at the ports holds the number of cycles of a yield.

The trailer's drain range is held exactly only where the trailer waited for the drain and the ingest port is seen to have passed the last update on, which were 247 of the 9,457 trailers of the twelve runs on the RTL of commit 2fe0dec (75 in ``drain``, 36 in ``overflow``, 31 in ``reset_transfer``, 23 in ``axi`` with ``drain_end``, none in ``bank_rate``). In every other trailer only the bounds are checked, so a ``last_sequence`` one update short, or a wrong ``none_queued``, passes there as long as it keeps them.

One check is stricter than the interface specification. The walk schedule check holds owed rewalks to one order, in which the header after an abort is the rewalk, or a prepared scheduled walk followed by the rewalk. The specification leaves the order of several owed rewalks free (Walk schedule), so a block that serves them in another order within its rules fails the check. It passes in the runs under Results.

A rewalk's abort is judged at the ports only in ``rewalk_stream``, ``rewalk_header`` and ``rewalk_drain``, whose stream accepts throughout each judged rewalk, so that it must complete. Elsewhere the bench accepts the abort of a rewalk in any cycle and bounds only the hold, because the stall that alone allows it (Interface specification, Overflow) is not tied to the rewalk's internal cycles at the ports. ``rewalk_header`` makes the ninth update of a rewalk's queue arrive in the cycle in which the walker issues the rewalk's header in 9 of its 99 rounds in each revision, as a probe of the design's steer showed on the RTL of commit 5be7b61. The rounds that hit depend on the walker's freeze lead, the drain's pace and the yields, which the ports do not show, so a change of the walker's timing can move them out of the sweep without the test failing. With the stream accepting throughout no rewalk is frozen ahead of its header, so the test stalls the stream before the walk ahead of each rewalk.

The walk timing check covers only the stretches that follow a write setting ``CTRL.enable`` after an idle block, which occur in ``bank_rate``, ``overflow`` and ``axi``. The cadence of a one-instrument schedule with deltas, and walk starts under traffic, are not held to a figure, since the interface specification gives none.

``rewalk_drain`` sends one order of updates, drawn at random among the orders tried on the drain's old choice, which served a slot about to overflow ahead of a draining slot, and kept because it hangs that choice in most rounds. Built by Verilator on the RTL of commit dde5d9e, the trailer revision hangs in 10 of its 16 rounds (``d`` of 2 to 5, 9 to 11 and 13 to 15), each after 184 of the 200 updates, with the message ``rewalk drain: round 2 hangs, ingest held and no beat offered for 400 cycles after 184 of 200 updates``, and the base revision passes with 71 rewalks, none aborted and ingest held for at most 27 cycles. On the RTL of commit 60a2cdf sign-off's bench check (``--only bench``) passes 16 of 16 items in each revision, and there the test gives 72 rewalks, none aborted and ingest held for at most 27 cycles in both, and the tenth run takes 51,702 cycles in the trailer revision and 51,421 in the base (42,554 and 42,299 without the test). The state that the test aims at lies inside the drain and the walker: the drain's pace into a full bank, the walker's yields and the trailer's wait decide whether a slot about to overflow meets a draining slot with deltas left. A probe of the drain on the RTL of commit 60a2cdf saw that meeting in 15 of the 16 rounds, for 1 to 4 cycles each, in both revisions. A change of the drain's or the walker's timing can move the order away from it, and the test then passes without meeting it, since the ports do not show it.

The cycles that ``schedule_cut`` and ``rewalk_hold`` aim at lie inside the walker. A change of the walker's timing can move them out of the tests' offsets, and the tests then pass without meeting them, since the ports do not show them. ``owed_rewalks`` checks at the ports that three rewalks were owed at once.

The checker's schedule model does not follow one order after a ``SCHEDULE`` write. In the trailer revision, with the stall of ``schedule_cut`` starting 8 or 9 cycles after the header of 111, the old walks of 108 and 109 both show after the write, 109 is aborted and rewalked, and then the new first, 108, comes. It takes the old walk of 108 for the new first and reports ``schedule order: header of 108 where 110 is next``, so those offsets are left out of the test. The owed-rewalk rule is dropped at every ``SCHEDULE`` write, setting of ``enable`` and reset, so the order of rewalks owed across one is not checked.

The rewalk hold's bound of 14 cycles (28 in the trailer revision) applies only while no bank has updates of two words in flight, which traffic over many words of a group never gives. There only the bound of 66 cycles, the 10 cycles that the ``overflow``, ``backpressure`` and ``pass_rewalk`` runs set in their one-instrument phases, which is stricter than the specification and is met, and the 30 cycles of ``rewalk_stream`` apply. The bounds of 66 and 28 cycles rest on the derivation in the Microarchitecture document (Rewalk hold), and no run aims at them. The longest rewalk holds in the bench are 11 cycles in ``rewalk_stream`` and 9 (14 in the trailer revision) in ``rewalk_hold``, and ingest is held for at most 27 cycles in ``rewalk_drain`` in both revisions, where updates of several words of one bank are in flight. In the trailer revision the specification lets a rewalk's hold last until the eleventh cycle after the trailer of the snapshot before it, which can be later than 66 cycles, so the bench's bound of 66 cycles is stricter than the specification there.

Not checked
-----------

The following are not checked by this testbench.

* The freeze point and the price-base cut that the interface specification gives relative to a walk's start (Content of a snapshot, Registers), and with them the exact header sequence and base. Only the bounds above are checked.
* The content of a snapshot that ends with an abort beat, beyond the format rules.
* The exact value of ``OVERFLOWS``, which depends on the internal freeze point, and the wrap of the counters at 2^32.
* ``STATUS.walking`` during a walk, beyond being seen 1 at least once.
* The six-cycle bound from acceptance to the bank or queue write, which is internal and held by an assertion in the design.
* Register addresses with either of the two low bits set, which the interface specification has the slave ignore. The bench uses word addresses only.
* The exact response time of register accesses other than ``PB_DATA``, the counters' two-cycle latency and the reset latencies of ``upd_ready`` and ``snap_valid`` (Interface specification, Registers and Resets), beyond the looser bounds of the checks above.
* ``scan_out``, which the stitched netlist drives, and scan shift, which has its own simulation.
* Eight lanes only.
* The exact drain range of a trailer offered in the cycle after the last data beat, or of one whose last update the ports do not show to have left the ingest port, beyond the bounds of the Interface specification (Drain range).
* The cycle in which a walk starts under traffic, back-pressure or register writes, or after a ``SCHEDULE`` write while walking, for which the specification gives no exact latency.
* Sequence numbers that wrap at 2^32, which the specification forbids within one instrument.
* Beat timing outside the stretches of the walk timing check, and the drain bound on the trailer's wait (Interface specification, Drain range). There only the 40-cycle bound between snapshots is checked, and in the trailer revision's ``full`` and ``fulldrain`` runs a full book at least every 10 cycles.
* Holds of ingest under traffic on several words of one bank, which the specification allows whenever a pending queue is full, beyond the bounds of 64 and 10 cycles.
* Test mode beyond running with both resets high, and any reset in test mode, whose timing the bypass changes.
* The pass number of a rewalk of ``first`` that repeats both an aborted walk and a walk cut before its header. The case looks unreachable, since the walker keeps a cut walk only when its instrument owes no rewalk, but that rests on reading the RTL and no run or proof shows it.
* Where walking resumes when ``CTRL.enable`` is set again while a header of an earlier walk has not yet left the stream. The schedule model accepts a header of ``first`` or of the next scheduled instrument there, and only a header of ``first`` starts a pass.
* Whether a fourth-word run fills the pending queue and whether the last-pop meeting takes place, which depend on timing inside the block (see Mutation check).

Open items are listed in the README. ``signoff/pending`` lists the three workload goals above with their figures, and two misses of own checks (the trailer's starting utilization and the base's bank clocks against the flow's bound).

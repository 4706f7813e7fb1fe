Design review
=============

The architecture was reviewed before any design work by working concrete cases through it by hand. The findings R1 to R13 came from that review. The fixed architecture was then reviewed again in the same way, which gave S1 to S6. Every fix below is part of the Snapshot cycler specification. A run name such as ``test=overflow`` is a run of the top-level testbench described in Verification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Updates cycling through bid and ask levels 0 and 1 of one instrument all landed in one bank, whose read-modify-write filled the pending queue by cycle 7 and halved ingest.
     - high
     - The bank position is rotated by side and by ``i[3:2]``, pending entries merge by word, and an entry holding both halves is written without a read.
     - ``test=bank_rate`` (one instrument on its best levels at full rate, ingest rate 1), ``test=workload``
   * - R2
     - With every update on one instrument, a drain popping one delta a cycle against one push a cycle never emptied the queue, so the instrument stayed frozen and the walker stopped.
     - high
     - The drain pops two deltas a cycle, and a push that meets the last pop goes to the book behind it.
     - ``test=drain`` (all traffic on the draining instrument, unfreeze within the bound)
   * - R3
     - Freezing at the previous snapshot's header left an instrument frozen for 18 cycles against eight queue slots, so one with half the traffic aborted every walk.
     - high
     - The walker freezes an instrument five cycles before its first read.
     - ``test=freeze_window`` (one instrument at half the traffic, no abort)
   * - R4
     - After an overflow the rewalk could show the book without its queued deltas under a header whose sequence number covered them.
     - high
     - After an abort the instrument is drained to empty and unfrozen, and the rewalk freezes it afresh.
     - ``test=overflow`` (rewalk header checked against the book it carries), protocol model
   * - R5
     - A delta pushed in A1 and written at the end of A2 could meet the drain's read of its slot, and the last drained delta could reach its bank after a newer update of the same level.
     - high
     - A2 write data is forwarded to the drain, the unfreeze waits until the last delta is in its bank engine, and drained deltas enter an engine ahead of ingest.
     - ``test=drain_edges`` (an update to the draining instrument in each cycle around the drain's start and end), pipeline model
   * - R6
     - With a schedule of one instrument, or of two, an instrument was frozen for its next walk while the previous drain still ran, so two walks shared one queue and the unfreeze cleared the wrong freeze.
     - high
     - Each freeze slot holds one state, and an instrument is never frozen while it drains.
     - ``test=schedule`` (one-instrument and two-instrument schedules under traffic)
   * - R7
     - An outline of about 220 by 176 um left an 8 um band between the tiers, with less row area than the packer's flip-flops alone.
     - high
     - Utilization is taken over the usable row area, the band and channels are at least 14 um wide, packer slices may move into the channels, and the outline is derived from the macro arrangement.
     - first floorplan and placement run with its density map, floorplan check in CI
   * - R8
     - A schedule rewrite or a register-domain reset between a freeze and its header left the next instrument frozen, its updates out of the book, and its ninth update aborting a snapshot that never began.
     - medium
     - A frozen instrument that will not be walked next is drained without a beat, and an abort beat only follows a header.
     - ``test=schedule`` (rewrite between freeze and header), ``test=resets`` (register-domain reset there)
   * - R9
     - A snapshot consumer stalled for 2,000 cycles during a rewalk held ingest for the whole stall through the rewalk's overflow rule.
     - medium
     - A walk freezes only while the output accepts, and an overflow during a stall always aborts.
     - ``test=backpressure`` (long stall during a rewalk, ingest still accepted)
   * - R10
     - The trailer left about four cycles after the last read, before the drain had run, so the last applied sequence number was not known.
     - medium
     - The trailer waits for the end of the drain, a packer buffer holds the next snapshot's beats meanwhile, and an empty book sends header and trailer. S4 corrects the drain's bound.
     - trailer revision's directed runs ``single`` and ``overflow`` (deltas pushed while a drain runs), ``drain_end`` (end of the drain range)
   * - R11
     - A price-base write took the sequence memory's write port from an update, so the workload accepted one update fewer than it offered.
     - medium
     - The displaced sequence write is parked in a register that every reader snoops.
     - ``test=workload`` (price-base writes while running, ingest rate 1)
   * - R12
     - Each clock tree built alone gave about 300 ps of insertion on ``clk`` against about 80 ps on ``axi_clk``, breaking hold on crossing paths by about 200 ps.
     - medium
     - A delay at the ``axi_clk`` root brings the crossing registers within 30 ps, the chip's alignment enters the constraints as source latency, and every run record gives the crossing skew.
     - first clock-tree run, crossing skew in each run record
   * - R13
     - The size ceiling of 172,000 cells admits more than the machine can sign off, and the limits carried no snapshot-length goal.
     - medium
     - The ceiling stays at twice the estimate, because synthesis settings alone move the count by half and sign-off fails on its own on a design too large to fit. The snapshot goal is added at RTL freeze, when ``LANES`` is fixed, and the six-cycle acceptance bound is held by an assertion in the bank engine.
     - first synthesis count against 80,000 placed instances, the goal added at freeze, the assertion in every testbench run
   * - S1
     - A ninth update to a frozen instrument with eight full slots had no storage, so an accepted update was lost or overwrote slot 0.
     - high
     - The update is kept in a spill entry, the overflow starts the drain ahead of the walk, and A2 data is forwarded to the drain only when no older delta sits in the slot.
     - ``test=overflow``, protocol model with the lost-update fault
   * - S2
     - The walker read a bank past an earlier book-bound update of the same instrument that was still stalled ahead of its bank engine, so the snapshot missed an update that its header covered.
     - high
     - Before the first read the walker also waits until no book-bound update of the instrument remains in the port, steer or dispatch stages.
     - ``test=review`` (a full pending queue stalls an update of the instrument just before its freeze)
   * - S3
     - The header's price base was read from a word whose sequence field was written in the same cycle, and the register file defines no such read.
     - high
     - No address of the sequence memory is read while it is written. The colliding sequence write is parked, and a colliding price-base write waits a cycle.
     - ``test=axi`` and ``test=review`` (updates and price-base writes of the walked instrument at its sequence read); the register-file model returns the inverted word for such a read
   * - S4
     - When the deltas of one instrument share a bank, the drain waits for that bank engine to retire its entries, so the eight-cycle drain bound and the four-beat trailer buffer did not hold.
     - medium
     - The drain's length is derived from the engine's retirement interval (Microarchitecture, Drain length), and the bound on the trailer's wait is given in the Interface specification (Drain range). The packer's buffer covers a drain whose banks have room, and a longer drain leaves the port idle until its trailer, while the walker stops once its credits are used (Microarchitecture, Buffer and drain wait). An overflow after the last read only gives the drain priority, without an abort.
     - ``test=review`` (eight deltas on the eight words of one bank, then six more), trailer revision's directed runs ``onebank`` and ``drain_end``; the one-bank bound is derived, and no run reaches it
   * - S5
     - With a slow snapshot consumer, one hot instrument was rewalked and aborted forever and no other instrument was walked.
     - medium
     - After an aborted rewalk the walker continues with the next scheduled instrument and repeats the hot one after at least one other snapshot.
     - ``test=backpressure`` (slow consumer, hot instrument), protocol model with the repeated-rewalk fault
   * - S6
     - Under continuous ingest the parked sequence write never found a free cycle, so a second price-base write waited for it without end and hung the register port.
     - high
     - The wait is bounded at 64 ``clk`` cycles, after which the write is answered with SLVERR and the price base is unchanged.
     - ``test=axi`` (back-to-back price-base writes under continuous ingest)

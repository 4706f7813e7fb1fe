Snapshot cycler specification
=============================

The snapshot cycler keeps full-depth market-by-price books for 128 instruments, 32 levels a side, and streams snapshots of them while level updates keep arriving. One normalized update enters on the north edge in every cycle. It is written to the instrument's book or, while the instrument is frozen for a snapshot, to that instrument's delta queue. The walker freezes one instrument at a time, reads its 64 levels from one bank group in eight cycles, rebuilds each level's price, drops empty levels and packs the rest onto a 512-bit stream on the south edge. The drain engine then replays the queued deltas into the book and unfreezes the instrument. A neighbouring block's 576-bit order-entry bus passes through from west to east in exactly two register stages.

The block is flat, in ASAP7, with a core clock of 1.175 GHz, 25 SRAM macros and about 80,000 placed instances. It is delivered in two revisions with the same pins, outline and macro placement. The base revision is signed off at netlist freeze. The trailer revision adds one trailer beat to every snapshot. What is seen at the ports and registers is given in the Interface specification. This document gives the design behind it.

Targets
-------

Every target holds at the slow corner (SS, 0.63 V, 100 C) with 5% OCV. Hold also holds at the fast corner.

=====================================  ============================================================
target                                 value
=====================================  ============================================================
core clock ``clk``                     851 ps (1.175 GHz)
register clock ``axi_clk``             1702 ps, the chip's divide-by-two of ``clk``
clock uncertainty                      25 ps setup, 8 ps hold, in every mode
scan shift                             5 ns (200 MHz) on both clocks
update acceptance to bank or queue     at most 6 cycles without contention
ingest rate in the sustained workload  1 update accepted for every update offered
snapshot length, full book, 8 lanes    9 cycles, header to last data beat
SLVT cells                             at most 35% of cells, LVT open
outline                                1.25:1 rectangle, wider than tall, fixed at RTL freeze
starting utilization                   57% with the trailer revision, about 53% with the base
routing layers                         M1 to M7 for signal, M8 and M9 for power
static IR drop                         within 2% on each rail
=====================================  ============================================================

Units
-----

=========================  ======================================================================
module                     function
=========================  ======================================================================
``upd_port``               two-entry skid buffer behind a registered ``upd_ready``
``steer``                  freeze lookup, book or queue decision, sequence write, dispatch
``bank_engine`` (16)       four-entry pending queue merging by word, read-modify-write, walker
                           arbitration, init sweep
``delta_queue``            eight queue memories, push and pop counts of each frozen instrument
``drain``                  replay of one frozen instrument, unfreeze, overflow handling
``seq_base_mem``           sequence and price-base words, parked write, walker and register reads
``walk_ctrl``              schedule, freeze ahead of the walk, header, read sequencing
``walk_mux`` (4)           group select for one bank position
``walk_lane`` (``LANES``)  level decode, price rebuild, empty flag
``snap_packer``            compaction by side, header, abort and trailer beats, output skid
``axi_regs``               AXI4-Lite slave, walk schedule, counters, price-base window
``oe_pass``                pass-through, exactly two register stages
``book_bank``              book macro wrapper
``queue_ram``              queue and sequence macro wrapper
``reset_sync``             two-stage reset synchronizer
``clock_gate``             clock-gate cell wrapper
``snap_trailer``           trailer revision only: adder tree over the lanes, level counts, drain
                           range
=========================  ======================================================================

``LANES`` is 8, and 4 is accepted. It is fixed after the first synthesis at the value that brings the placed instance count nearest 80,000.

Clocks and resets
-----------------

Clocks
~~~~~~

``clk`` has a period of 851 ps. ``axi_clk`` is the chip's divide-by-two of ``clk`` (1702 ps). It arrives on its own port with every rising edge aligned to every other rising edge of ``clk``. The two clocks form one synchronous family, so paths between them are timed as ordinary paths and carry no synchronizer. A path from ``axi_clk`` to ``clk`` or back has one ``clk`` period, because the nearest capturing edge is at most 851 ps after the launching edge.

The chip guarantees the alignment at the block's pins. The constraints give both clocks the same source latency, and an alignment error of up to 10 ps enters as early and late source latency on ``axi_clk``. Inside the block the tree builder builds each clock alone, and the ``axi_clk`` tree is short because its domain is small. A delay at the ``axi_clk`` root therefore brings the arrival of the two trees at every register on a crossing path within 30 ps of each other, and every run record gives that skew. Uncertainty is 25 ps for setup and 8 ps for hold in every mode.

Resets
~~~~~~

``rst_n`` and ``axi_rst_n`` are asserted asynchronously and released at any time. Each passes through a two-stage synchronizer in its own domain and one distribution stage, which then resets that domain's flip-flops synchronously, because the kit's scan flip-flops have no asynchronous reset. Both clocks run while either reset is asserted. In ``test_mode`` the synchronizer is bypassed, so that scan capture controls the reset directly.

A reset of the core alone cuts any snapshot in flight, so the next beat after it is a header. It empties every delta queue and freeze slot, the pending queues and the parked sequence write, and then runs the init sweep. A reset of the register domain alone returns ``CTRL``, ``SCHEDULE`` and ``PB_INDEX`` to their reset values, so the walker finishes the snapshot whose header has been issued and stops. An instrument already frozen for a walk that will now not happen is drained without any beat. Both resets together give both effects. No port accepts a transfer while the logic behind it is in reset or in the init sweep.

The price-base window is a four-phase handshake between the two domains. The register domain raises its request with index and data and holds it until it sees the acknowledgement. The core holds the acknowledgement, with its error flag and read data, until it sees the request fall. The register domain starts no new request until it sees the acknowledgement fall. A change in the register domain is seen by the core at the next ``clk`` edge, and a change in the core is seen by the register domain at the next ``axi_clk`` edge. A reset of either side alone therefore cannot pair a new request with an old acknowledgement. A request that the core had taken completes in the core, and one that it had not taken is dropped.

Each reset's minimum length covers the sampling of its asynchronous edge, the synchronizer, the distribution stage and the handshake. The handshake term keeps a domain in reset until the other domain has seen the reset and withdrawn its side, so that the domain leaves reset with the handshake idle and an access in the first cycle after the reset is served normally.

=====================================  ====================  ========================
term                                   ``rst_n`` (``clk``)   ``axi_rst_n`` (``axi_clk``)
=====================================  ====================  ========================
first stage samples the edge           1                     1
synchronizer, two stages               2                     2
distribution stage                     1                     1
price-base handshake                   4                     4
minimum length                         8                     8
=====================================  ====================  ========================

For ``rst_n`` the handshake term is two ``axi_clk`` cycles. The register domain sees the core in reset at its next edge and answers a request in flight with SLVERR, and the core sees the withdrawn request at the ``clk`` edge after that. For ``axi_rst_n`` the term is four ``axi_clk`` cycles, one for each phase of the handshake, each of which is seen across within one ``axi_clk`` cycle. A request that the core had taken and is still holding while it waits for its write port (at most 64 ``clk`` cycles) is not covered by the reset length. The rule that no new request starts before the acknowledgement falls covers it.

Init sweep
~~~~~~~~~~

After a core reset every bank engine writes zero to its 256 words, one word a cycle, so the sweep takes 256 ``clk`` cycles. In its first 128 cycles the sequence memory's sequence fields are zeroed by masked writes, and the price bases are kept. The delta queues need no sweep, because their counts are reset. ``upd_ready`` and ``snap_valid`` stay low and ``STATUS.core_ready`` reads 0 until the sweep ends.

Modes
-----

=========  ============  =============  ===========  ===========  =================================
mode       ``clk``       ``axi_clk``    ``scan_en``  test_mode    use
=========  ============  =============  ===========  ===========  =================================
``func``   851 ps        1702 ps        0            0            functional operation
``shift``  5 ns          5 ns           1            1            scan shift from the tester
=========  ============  =============  ===========  ===========  =================================

Scan ports have 1.0 ns of input and output delay at 5 ns. Sixteen chains stitch every flip-flop, and no chain mixes the two clock domains. The ``axi_clk`` domain holds a few hundred flip-flops and takes chain 15 alone. The ``clk`` domain takes chains 0 to 14, balanced in length to within one flip-flop. No chain ends on the first stage of a reset synchronizer. The pass-through's two stages are scanned like any other flip-flop. The macros are outside the chains.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the ``clock_gate`` wrapper. Their test enable is driven by ``scan_en``, so that every flip-flop shifts.

Memories and book layout
------------------------

=========================  =======================  =====  =============  ==========================================
memory                     macro                    count  size (um)      use
=========================  =======================  =====  =============  ==========================================
book bank, 1RW, unmasked   ``fakeram_256x128``      16     16.72 x 84.00  two 64-bit levels a word
delta queue, 1R1W, masked  ``fakeregfile_128x64``   8      8.36 x 33.60   slot ``m`` of every instrument's queue
sequence and price base,   ``fakeregfile_128x64``   1      8.36 x 33.60   last accepted sequence, 24-bit price base
1R1W, masked
=========================  =======================  =====  =============  ==========================================

The macros' Liberty views are typical-only. Every figure that depends on their timing or power is an estimate, and sign-off derates those instances by 10%.

Instrument ``i`` lives in group ``g = i[1:0]``. Level ``L`` of side ``s`` sits in bank position ``k`` of that group at word address ``a`` and half ``h``:

.. code-block:: text

   k = L[2:1] ^ {s, 1'b0} ^ i[3:2]
   a = {i[6:2], s, L[4:3]}
   h = L[0]

A stored level is ``{order_count[39:24], quantity[23:0]}`` with the upper 24 bits zero. Bid level ``L`` has price ``base - L`` and ask level ``L`` has price ``base + 1 + L``, in ticks and modulo 2^24.

One group read returns one word from each of its four banks, which is eight consecutive levels of one side. Lanes ``2k`` and ``2k+1`` decode bank position ``k``, each lane derives its level number from the same rotation, and the packer restores level order as it compacts. Walking in index order visits the groups in turn, so with every instrument scheduled each group is read in 8 of every 36 cycles.

The rotation exists for top-of-book traffic. Without it the best bid and best ask of one instrument, and the best levels of instruments ``i`` and ``i+4``, share one bank, whose read-modify-write then limits ingest to half the update rate. Rotating by ``s`` puts the best bid and best ask two positions apart, and rotating by ``i[3:2]`` moves neighbouring instruments of a group to different banks.

Update pipeline
---------------

=======  ==================================================================================
stage    action
=======  ==================================================================================
A0       update accepted into the port register
A1       steer: freeze lookup, sequence write, book or queue decision
A2       a queue-bound update is written to its delta memory, and a book-bound one is
         dispatched into its bank engine's pending queue
A3       bank engine reads the word
A4       bank engine writes the merged word, the untouched half taken from the read data
=======  ==================================================================================

Acceptance to book write therefore takes at most five cycles, and acceptance to queue write three, within the six allowed. An assertion in the bank engine holds the bound whenever the pending queue was empty and the walker was reading another group.

Entries of a pending queue merge by word. A later update to a queued word replaces its half, and an entry that holds both halves is written without a read. A bank engine starts a read-modify-write only when the walker leaves its bank free for both cycles, so no read data is held. ``upd_ready`` is driven from a register, and it falls whenever some bank engine has no room for the book-bound updates already in flight behind it.

The steer decision resolves in one cycle, because back-to-back updates of one instrument depend on it. Its inputs are the instrument's freeze bit, the state of the slot that holds it, its queue count and the freeze that the walker sets in the same cycle.

Sequence memory port
~~~~~~~~~~~~~~~~~~~~

The steer stage writes the sequence number of every accepted update, book-bound or queue-bound, into the sequence memory. A price-base write from the register domain takes the write port and parks the displaced sequence write in a one-entry register, which every reader of the memory snoops. The parked write goes in at the next cycle without an accepted update in which its address is not read, or is dropped when a later update of the same instrument supersedes it.

The register file defines no read of an address that is written in the same cycle, so the memory is never read at an address that is being written. A sequence write that meets a read of its own address is parked, and the snoop serves the reader. If the register already holds a write of another instrument, that write goes in during the same cycle, because the port is then free. A price-base write that meets a read of its own address waits one cycle.

A price-base write that finds the parked register full waits for it to empty. Under continuous ingest it may never empty, so the wait is bounded at 64 ``clk`` cycles, after which the write is answered with SLVERR and the price base is unchanged.

Freeze, queue and drain
-----------------------

Each of three freeze slots holds one instrument in one state: frozen ahead of its walk, being walked, or draining. An instrument is never frozen for a walk while its previous drain runs, so the walker waits for that drain and then walks it.

The walker reads the instrument's sequence word two cycles before the freeze and takes every book-bound sequence write of that instrument up to the freeze, which gives the header its sequence number. It freezes instrument ``j`` only while the snapshot output accepts, five cycles before the first read when the walk follows another back to back and waits for nothing, two cycles before it when no walk is in progress, and earlier when the walk waits (Interface specification, Content of a snapshot). An update of ``j`` accepted before the freeze goes to the book, and any later one to ``j``'s queue. Before the first read the walker waits until no book-bound update of ``j`` remains in the port, steer or dispatch stages. Before reading each bank it waits until that bank engine holds no earlier update of ``j``, merged entries included.

A queued delta is ``{order_count, quantity, level, side}`` and carries no sequence number. The steer stage records the sequence numbers of the first and last delta queued for each frozen instrument.

The drain starts when the walker has issued the last read of an instrument. It pops two deltas a cycle, since consecutive slots lie in different memories, and dispatches them on its own path. In each bank engine drained deltas enter ahead of ingest. A delta written in A2 is forwarded to the drain when the drain reads that slot in the same cycle, and only when no older delta sits in the slot. A push that meets the last pop goes to the book dispatch behind it. The instrument is unfrozen once its last delta is in its bank engine. The walker runs one snapshot ahead of the drain.

An instrument that is frozen but will not be walked next, because the schedule changed or the register domain was reset, is drained without any beat.

The freeze, queue, drain and rewalk rules are modelled in the Protocol model. Its two fault settings reproduce a lost ninth update and an endlessly repeated rewalk, and each is a testbench case.

Overflow, abort and rewalk
~~~~~~~~~~~~~~~~~~~~~~~~~~

An update that finds the eight slots of its instrument full is an overflow. It is kept in a one-entry spill register and applied after the eight queued deltas, and the drain starts at once, ahead of the walk. The drain pops in the cycle after the overflow, so the spill entry is free before another update of the instrument can need it. If the drain is blocked by a full bank engine, ingest is held too.

An overflow after the header has been issued and before the walker's last read ends the snapshot with an abort beat. Before the header nothing is sent. After the last read the snapshot is complete, so the overflow only gives the drain priority and no abort follows. An abort beat only follows a header.

After an abort the instrument is drained to empty and unfrozen, and it is walked again with a fresh freeze and the ``rewalk`` flag, so the rewalk's header sequence covers every delta. An overflow before the header also leads to a rewalk, in the instrument's normal place. Rewalks owed after abort beats are served as the Interface specification gives (Walk schedule), so that a hot instrument never stops the schedule.

An update that would overflow during a rewalk whose header has been issued holds ingest instead, up to the walker's last read of the rewalk, unless the stream stalled in the cycle before, in which case it aborts the rewalk. Bank engines take no cycles from the walker during the hold. A rewalk therefore completes while the stream accepts, and back-pressure on the snapshot stream holds ingest for at most the first cycle of a stall. The hold lasts as long as the rewalk waits for its group's engines and reads its eight blocks, which the Interface specification bounds (Overflow).

Worst cases
-----------

One bank's update rate
   Updates to one word merge, so a bank takes an update of the same word in every cycle. Updates to different words of one bank take two cycles each, a read and a write. A run of them at one a cycle fills the four-entry pending queue, and ingest is then held until the bank retires an entry, so ingest falls to one update every two cycles for as long as the run lasts. While the walker reads the bank's group the bank retires nothing unless it takes cycles from the walker.

Walk schedule on one group
   With a schedule whose instruments all lie in one group (a stride of 4) the walker reads that group in eight of nine cycles, which is the worst case. A schedule of one instrument keeps the group less busy, because each walk waits for the drain of the walk before it. Without updates of the instrument its walks start every 14 cycles, so the walker reads the group in eight of 14 cycles, and deltas lengthen the interval (Interface specification, Walk timing). A bank engine whose pending queue is full takes two cycles from the walker. Every full engine of the group takes the same two cycles, and after them the walker issues at least one read before the next such pair. A snapshot therefore takes at most 1 + 8 x 3 = 25 cycles while the stream accepts, with either schedule, and each bank of the group retires at least one entry every three cycles while its group is read.

Drain length
   A drained delta enters its bank engine ahead of ingest but behind the entries already pending there, and the bank retires an entry in two cycles unless it holds both halves of a word. Deltas of one instrument merge by word like any update. A drain whose deltas spread over banks with free entries pops two a cycle, while a drain whose deltas hit distinct words of one full bank pops only as that bank retires entries. The Microarchitecture document derives the bound with the pipeline's own cycles (Drain, Drain length), and the Interface specification states it at the ports as a bound on the trailer's wait (Drain range).

Overflow, abort and rewalk
   An overflowed instrument costs one aborted snapshot, one drain of at most nine deltas and one rewalk. While the stream accepts, a second overflow during the rewalk holds ingest until the rewalk's last read, so the rewalk completes. After a stall it aborts the rewalk instead (Interface specification, Overflow).

Snapshot length
   A full book with 8 lanes leaves as one header and eight data beats, nine cycles a snapshot, with ingest at one update a cycle. With 4 lanes a read covers two banks and a full book takes one header and sixteen data beats. The trailer revision adds one beat. A sweep over all 128 instruments with full books takes 128 x 9 = 1,152 cycles, about 0.98 us, while the stream accepts.

Price-base write
   A price-base write waits at most 64 ``clk`` cycles for the sequence memory's write port and is then answered with SLVERR.

Floorplan
---------

Arrangement
~~~~~~~~~~~

The banks stand upright in two tiers of eight, against the north and south core edges, and are mirrored in pairs so that each pair's pin edge faces a shared vertical channel. Channel ``k`` serves bank position ``k``. Its north pair belongs to groups 0 and 1 and its south pair to groups 2 and 3, so the channel holds those four bank engines, the read mux for position ``k`` and lanes ``2k`` and ``2k+1``. The band between the tiers holds the steer, the dispatch paths, the walker control and the packer, and packer slices move to the inner ends of the channels where the band is full. The trailer revision's adder tree takes room kept free beside the packer in the band.

The nine register files stand upright in side columns against the west and east core edges, with their pins facing inward. The west column holds the delta queues of slots 0 to 3 and the sequence memory, the latter level with the band and nearest the steer. The east column holds the delta queues of slots 4 to 7. The drain's read and dispatch registers stand at the inner ends of the band beside them.

Every macro keeps a 2 um keep-out on each side that does not touch the core edge, which is as narrow as pin access and the tap rule allow. Back-to-back banks of neighbouring pairs therefore stand 4 um apart, and that gap holds no rows. Every channel and the band are at least 14 um wide between keep-outs, because narrower rows beside a macro get no taps.

Core size
~~~~~~~~~

The width follows from one tier, since the register-file columns run beside the tiers.

=====================================  =====  ===========  ===========
item                                   count  width (um)   total (um)
=====================================  =====  ===========  ===========
register-file column, 8.36 + 2         2      10.36        20.72
bank                                   8      16.72        133.76
bank keep-out                          16     2.00         32.00
channel rows, minimum                  4      14.00        56.00
core width, minimum                                        242.48
=====================================  =====  ===========  ===========

The height follows from the two tiers and the band.

=====================================  =====  ===========  ===========
item                                   count  height (um)  total (um)
=====================================  =====  ===========  ===========
bank tier                              2      84.00        168.00
keep-out facing the band               2      2.00         4.00
band rows, minimum                     1      14.00        14.00
core height, minimum                                       186.00
=====================================  =====  ===========  ===========

At 1.25:1 the minimum width gives a height of 242.48 / 1.25 = 193.98 um, above the 186 um that the tiers need, so the width binds and the band is 193.98 - 172 = 21.98 um tall. The west column needs 5 x 33.60 + 4 x 4 = 184 um of height and the east column 146.4 um, so both fit.

Utilization
~~~~~~~~~~~

Utilization is the synthesized standard-cell area, scan flip-flops included, over the row area that placement can use, which is the core less the macros, their keep-outs and the register-file columns. Sign-off's own utilization figure counts the macros and reads far higher.

At the minimum outline:

=============================  ======================================  ========
area                           arithmetic                              um2
=============================  ======================================  ========
core                           242.48 x 193.98                         47,037
bank tiers with keep-outs      2 x (8 x 20.72) x 86                    28,511
register-file columns          2 x 10.36 x 193.98                      4,019
usable rows                    4 x 14 x 172 + 221.76 x 21.98           14,507
macros alone                   16 x 1404.48 + 9 x 280.90               25,000
=============================  ======================================  ========

At 57%, the minimum outline holds 0.57 x 14,507 = 8,269 um2 of standard cells. When the trailer revision synthesizes to a larger area ``S``, the outline grows at 1.25:1 until the usable rows reach ``S / 0.57``. With the core height ``H``, the usable row area is ``1.25 H^2 - 20.72 H - 28,511``, so

.. code-block:: text

   H = (20.72 + sqrt(20.72^2 + 5 (28,511 + S / 0.57))) / 2.5
   W = 1.25 H

The added width goes to the channels and the added height to the band.

=======================  ===============  ============  =========  ===============
trailer cell area ``S``  core (um)        channel (um)  band (um)  base cell area
=======================  ===============  ============  =========  ===============
8,269 um2                242.5 x 194.0    14.0          22.0       7,690 um2
10,000 um2               250.5 x 200.4    16.0          28.4       9,300 um2
12,000 um2               259.5 x 207.6    18.3          35.6       11,160 um2
=======================  ===============  ============  =========  ===============

Below 8,269 um2 the macro arrangement sets the outline and the trailer revision starts below 57%. The base revision lacks about 6,000 of the trailer revision's 86,000 instances, so it starts near 57% x 80 / 86 = 53%. The outline is fixed from the first synthesis of the trailer revision, and its figures stand under Outline figures below.

Pins
~~~~

=======  ====================================================================  =====
edge     ports                                                                 pins
=======  ====================================================================  =====
north    ``upd_*`` (130) and ``s_axi_*`` (106) at the centre, clocks, resets   274
         and scan ports (38)
south    ``snap_*``, spread along the edge                                     522
west     ``oe_in``, over the height of the tiers                               576
east     ``oe_out``, over the height of the tiers                              576
=======  ====================================================================  =====

The north and south wires cross the banks on M5 and M7, which the macros leave free. The pass-through's first stage stands in the rows of channel 0, the rows nearest the west edge, because the register-file column holds the edge itself. Its second stage stands in channel 3. Its 576 wires cross on M6, the only horizontal signal layer over the banks, with repeaters in channels 1 and 2. Over the 168 um of the tiers M6 has 2,625 tracks, so the crossing takes 22% of them.

Power
-----

The macros block M1 to M4. Signal routing uses M2 to M7. M8 and M9 carry a mesh over the whole core, which reaches the macros' M4 supply pins through M7, M6 and M5 straps, and the block's supply pins are its M9 straps. Static drop is within 2% on each rail with 2.5 mW for each bank and 1.2 mW for each register file, 50.8 mW for the macros together, and the standard cells at the activity of the sustained workload.

The 2% is counted from the block's own M9 pins. In the chip the drop of the chip's grid to those pins adds to it, so the chip's share is its own limit less the block's measured drop.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the port registers. Every budget has a minimum of 0 ns, and every port is driven by ``BUFx4_ASAP7_75t_R`` and loads 5 fF.

==================  ==========  =====  ===========  ==================
interface           prefix      edge   clock        input, output
==================  ==========  =====  ===========  ==================
ingest              ``upd_``    north  ``clk``      340 ps, 340 ps
AXI4-Lite slave     ``s_axi_``  north  ``axi_clk``  680 ps, 680 ps
snapshot stream     ``snap_``   south  ``clk``      380 ps, 380 ps
pass-through in     ``oe_in``   west   ``clk``      425 ps
pass-through out    ``oe_out``  east   ``clk``      425 ps
scan                            north  both         1.0 ns at 5 ns
==================  ==========  =====  ===========  ==================

What remains inside the block is the period less the outside budget, the 25 ps uncertainty, the setup time of the capturing flip-flop (about 50 ps for a scan flip-flop at the slow corner), the 30 ps that a port register may lie from the mean arrival and about 15 ps of clock derate (5% of about 300 ps of insertion). The 5% late derate on the data path then divides the rest. An output path also spends the launching flip-flop's clock-to-output time, about 100 ps. These cell figures are planning values, and the run records give the measured slack.

=====================  ======  ==========================================  ===============
path                   period  arithmetic                                  wire and logic
=====================  ======  ==========================================  ===============
ingest in              851     (851 - 340 - 25 - 50 - 30 - 15) / 1.05      372 ps
ingest out             851     (851 - 340 - 25 - 30 - 15) / 1.05 - 100     320 ps
AXI in                 1702    (1702 - 680 - 25 - 50 - 30 - 15) / 1.05     859 ps
AXI out                1702    (1702 - 680 - 25 - 30 - 15) / 1.05 - 100    807 ps
AXI to core and back   851     (851 - 25 - 50 - 30 - 30) / 1.05 - 100      582 ps
snapshot in            851     (851 - 380 - 25 - 50 - 30 - 15) / 1.05      334 ps
snapshot out           851     (851 - 380 - 25 - 30 - 15) / 1.05 - 100     282 ps
pass-through in        851     (851 - 425 - 25 - 50 - 30 - 15) / 1.05      291 ps
pass-through stages    851     (851 - 25 - 50 - 60 - 30) / 1.05 - 100      553 ps
pass-through out       851     (851 - 425 - 25 - 30 - 15) / 1.05 - 100     239 ps
=====================  ======  ==========================================  ===============

The crossing path between the clocks uses the 30 ps tree balance and the derate of both trees, which share no buffer. Between the pass-through's stages both registers are port registers, so they may lie 60 ps apart.

The snapshot output is the tightest budget. Every ``snap_*`` output comes straight from the packer's output register, and ``snap_ready`` drives only the load enable of that register and of the skid entry behind it, through a buffer tree in the band.

The pass-through has exactly two stages, so its inner path crosses about 166 um between channel 0 and channel 3, and each port path about 38 um. On M6 (about 11.9 ohm and 0.18 fF a micrometre) a 55 um segment adds about 10 fF and about 3 ps of wire delay, and a ``BUFx4_ASAP7_75t_R`` repeater at that load takes about 55 ps at the slow corner. The inner path is then about 150 ps of clock-to-output into the first segment plus two repeaters, about 270 ps against 553 ps. The repeaters are there to hold the slew near 50 ps, since an unrepeated line would meet the delay but not the slew limit. The bus takes 1,152 repeaters and 1,152 flip-flops, about 540 um2, placed in channels 0 to 3.

The block is one flat level with no hardened partition, so timing across a hierarchy does not arise. Sign-off times the whole block flat.

Trailer revision
----------------

The trailer beat follows the last data beat once the drain of that snapshot has ended. It carries each side's total displayed quantity and non-empty level count, and the first and last sequence numbers that the drain applied, both zero with a flag when nothing was queued. An empty book sends its header and its trailer, and the trailer is marked last. The revision adds an adder tree among the lanes and terms in the drain, about 6,000 instances, in the room kept beside the packer. Pins, outline and macro placement are those of the base revision, and every target is unchanged.

The revision costs one cycle a snapshot, the trailer beat itself, as long as the packer can hold the next snapshot's beats while the trailer waits for the drain. Let ``D`` be the drain bound after the last read and ``P`` the cycles from a read to its beat at the packer output. The next snapshot's beats arrive from cycle ``P + 2`` after the last read, and the trailer can leave at cycle ``D + 1``. The packer therefore needs a buffer of ``D - P`` beats of 520 bits. It is built with four such beats beyond the base revision's credits (Microarchitecture, Trailer revision), which cover a drain whose banks have room. A drain with its deltas on one bank does not hold ingest. The walker stops once its credits are used, and the port stays idle until the trailer leaves. A buffer for the longest such drain would be far beyond the revision's 6,000-instance estimate (Microarchitecture, Trailer revision, Buffer and drain wait).

Names fixed for sign-off
------------------------

===============================  =============================================================
item                             name
===============================  =============================================================
level                            ``snap_cycler``, configured by ``signoff/snap_cycler.toml``
clocks                           ``clk``, ``axi_clk``
modes                            ``func``, ``shift``
port prefixes                    ``upd_``, ``s_axi_``, ``snap_``, ``oe_in``, ``oe_out``,
                                 ``scan_``
workload figures                 ``FIGURE ingest_cycles N``, ``FIGURE ingest_accepted N``,
                                 ``FIGURE snapshot_cycles N``
===============================  =============================================================

The sustained workload prints ``ingest_cycles``, the cycles in which it offered an update, and ``ingest_accepted``, whose ratio to it must be 1. It prints ``snapshot_cycles`` for a full book, from header to last data beat, trailer excluded. Its traffic offers an update in every cycle and mixes uniform random updates over all instruments and levels with a hot instrument that takes a third of them on its best four levels, and it writes price bases while it runs. Every instrument is walked in index order and the stream accepts throughout. Updates of one bank on different words are not spaced apart. The rate of one update a cycle and the nine-cycle full book are targets for this traffic, although a pending queue that fills during a walk holds ingest as described under One bank's update rate and takes two cycles from the walker. Its activity is the one used for power.

Outline figures
---------------

The outline was sized from the first synthesis of both revisions in run ``floorplan-01`` and frozen at RTL freeze, and it holds for both revisions. The cell areas and utilizations are those of the layouts named, over the 18,081 um2 of usable rows.

===================================  ==============================================  ===========================
figure                               value                                           source
===================================  ==============================================  ===========================
core width                           247.59 um                                       ``floorplan-01``
core height                          197.64 um                                       ``floorplan-01``
die width                            249.75 um                                       ``floorplan-01``
die height                           199.80 um                                       ``floorplan-01``
channel width                        21.94 um between bank edges, 17.94 um of rows   ``floorplan-01``
band height                          29.62 um, 25.62 um of rows                      ``floorplan-01``
trailer standard-cell area           10,229 um2 at the freeze, 10,540 um2 now        ``trailer-11``, ``trailer-22``
base standard-cell area              8,565 um2 at the freeze, 8,838 um2 now          ``route-17``, ``route-27``
trailer starting utilization         56.6% at the freeze, 58.3% now                  ``trailer-11``, ``trailer-22``
base starting utilization            47.4% at the freeze, 48.9% now                  ``route-17``, ``route-27``
===================================  ==============================================  ===========================

Integration notes
=================

The snapshot cycler is a flat hard block in ASAP7 for the market-data gateway chip, which carries four of them, one for each feed channel group. It takes normalized level updates and register accesses on its north edge, sends snapshots on its south edge and passes a neighbour's 576-bit order-entry bus from its west edge to its east edge. It is delivered in two revisions, the base and the trailer revision, with the same outline, pins and macro placement, so either can be placed in the same slot. The ports and registers are specified in the Interface specification, and the design in the Snapshot cycler specification. Every figure below names the run that measured it. Run ``route-17`` is the base revision's final layout and ``trailer-11`` the trailer revision's, both built by ``make flow`` at commit 4849014. The sign-off figures come from the release runs of these layouts, ``release-1.1-base`` and ``release-1.1-trailer``, which both gave SIGNOFF PASS (``make signoff RELEASE=1`` from a clean checkout of commit 8ea33fc).

Release 1.2 (runs ``route-27`` and ``trailer-22``) keeps the outline, pins and macro places of release 1.1. It adds clusters of spare cells for metal-only changes and the register ``METAL_ID`` (0x01C), which reads the revision of the metal layers and reads 1 (Floorplan, Spare cells), the pass number in the snapshot header (Interface specification, Pass number), and the walker's repairs. The figures below stay those of release 1.1 until release 1.2 is signed off. The longest scan chain holds 866 flip-flops in the base revision and 1,092 in the trailer revision, and the shift length of a pattern follows them; the chain order is the chain description that the flow writes beside its database (``scan_chains.txt``).

Pins
----

===========  =====  ==================================================================
edge         pins   ports
===========  =====  ==================================================================
north        274    ``upd_valid``, ``upd_ready``, ``upd_data[127:0]`` and the AXI4-Lite
                    slave ``s_axi_*`` at the centre, ``clk``, ``axi_clk``, ``rst_n``,
                    ``axi_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[15:0]``,
                    ``scan_out[15:0]``
south        522    ``snap_valid``, ``snap_ready``, ``snap_data[511:0]``,
                    ``snap_kind[1:0]``, ``snap_side``, ``snap_count[3:0]``,
                    ``snap_last``, spread along the edge
west         576    ``oe_in[575:0]``, over the height of the bank tiers
east         576    ``oe_out[575:0]``, over the height of the bank tiers
===========  =====  ==================================================================

Pins on the north and south edges are on M5 and those on the west and east edges on M6. The LEF view gives every shape. The block uses M1 to M7 for signals and M8 and M9 for its power grid.

Port timing
-----------

The chip must drive and load the ports as the constraints assume. In both modes every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF. The budgets below are the chip's share of each boundary path, measured at the pin from the mean clock arrival at the block's port registers. An input must arrive at its pin no later than its budget after that clock edge, and the path from an output pin to the chip's capturing register, its setup included, may take up to its budget before the next edge. Every budget has a minimum of 0 ns, so an input must not change before the edge and the chip's capture needs no hold time from an output.

====================  ===========  ==================  ==================
ports                 clock        input budget        output budget
====================  ===========  ==================  ==================
``upd_*``             ``clk``      340 ps              340 ps
``s_axi_*``           ``axi_clk``  680 ps              680 ps
``snap_*``            ``clk``      380 ps              380 ps
``oe_in``             ``clk``      425 ps
``oe_out``            ``clk``                          425 ps
``scan_*``, func      ``clk``      340 ps              340 ps
``scan_*``, shift     both         1.0 ns at 5 ns      1.0 ns at 5 ns
====================  ===========  ==================  ==================

``scan_in[15]`` and ``scan_out[15]`` belong to ``axi_clk`` and the other scan ports to ``clk``. The resets carry a bound of 425 ps from the pin to their synchronizers instead of a budget, and no hold requirement, because they are asserted asynchronously.

The budgets count from the mean clock arrival at the block's registers, and the chip balances its own registers on the ingest, snapshot and pass-through paths to that mean. Sign-off holds the port registers within 5% of the period of the mean, 42.55 ps for ``clk``. The flow's clock group report measures them against the mean of all registers of the clock.

==========  ==========================  ===============================  ==============================
revision    ``clk`` port registers, SS  flow, clock group report         sign-off, worst port register
==========  ==========================  ===============================  ==============================
base        1,891                       393.0 to 438.8 ps against a      28.6 ps from the mean, none of
                                        mean of 413.1 ps, within 25.7    1,891 over (``release-1.1-base``)
                                        ps (``route-17``)
trailer     1,978                       475.9 to 512.2 ps against a      22.2 ps from the mean, none of
                                        mean of 492.4 ps, within 19.8    1,978 over (``release-1.1-trailer``)
                                        ps (``trailer-11``)
==========  ==========================  ===============================  ==============================

The 90 port registers of ``axi_clk`` lie within 5.1 ps of their mean at SS in ``release-1.1-base`` and within 2.9 ps in ``release-1.1-trailer``.

The block's own slack against each budget is given in the hand-off timing report of each revision, written by the flow's timer on the final layout (one corner in each session). The least slack of each group over the three corners is the following.

================  =========  ==================  ==================  ==================  ==================
group             direction  base setup          base hold           trailer setup       trailer hold
                             (``route-17``)      (``route-17``)      (``trailer-11``)    (``trailer-11``)
================  =========  ==================  ==================  ==================  ==================
ingest            input      70.0 ps             11.5 ps             49.8 ps             19.0 ps
ingest            output     235.2 ps            47.5 ps             106.0 ps            102.3 ps
AXI4-Lite         input      649.7 ps            12.2 ps             662.3 ps            13.1 ps
AXI4-Lite         output     567.6 ps            62.5 ps             587.8 ps            73.5 ps
snapshot          input      27.2 ps             67.1 ps             47.9 ps             30.9 ps
snapshot          output     75.2 ps             29.3 ps             44.4 ps             40.8 ps
pass-through      input      52.8 ps             9.6 ps              56.7 ps             11.4 ps
pass-through      output     50.3 ps             32.9 ps             36.9 ps             36.5 ps
================  =========  ==================  ==================  ==================  ==================

Setup is least at SS and hold at FF in every group. The sign-off's slack on the same layouts is the measure of the targets (see Estimates).

The Liberty views give the insertion delay of each tree and the block's own arcs, and are the reference for the chip's timing.

Clocks
------

The chip must deliver ``axi_clk`` as its divide-by-two of ``clk``, with every ``axi_clk`` rising edge aligned to every other ``clk`` rising edge at the block's pins within 10 ps.

=============  ==========  =================================================
clock          period      note
=============  ==========  =================================================
``clk``        851 ps      core clock
``axi_clk``    1702 ps     divide-by-two of ``clk``, aligned at the pins
both, shift    5 ns        scan shift from the tester, rising edges aligned
=============  ==========  =================================================

The two clocks are one synchronous family, and the block carries no synchronizer between them. The constraints of every mode give ``clk`` a source latency of 0 and ``axi_clk`` an early source latency of -10 ps and a late one of +10 ps, so the crossing paths are timed with the two clocks up to 10 ps apart at the pins in either direction. An alignment error within 10 ps therefore needs no timing at the chip. The timer gives the paths from the AXI inputs no common-path credit for this latency, so their hold is timed with 20 ps of it, and the flow pads them for that. The timing views are written with no source latency on ``axi_clk``, because they hold no path between the two clocks and the chip times its own clock arrival at each pin.

Inside the block each clock has its own tree, and the ``axi_clk`` tree is delayed at its root so that the two trees reach the crossing registers together. At the end of the ECO the launch and capture means of the crossing registers differ by 20.4 ps at most in run ``route-17`` and by 15.7 ps at most in run ``trailer-11``, at either corner and in either direction. The widest single pair of a launch and a capture register is 36.9 ps apart in ``route-17`` and 36.2 ps in ``trailer-11``.

=============  ================================  ==================  ==================
revision       clock, registers                  slow corner (ps)    fast corner (ps)
=============  ================================  ==================  ==================
base           ``clk``, all 12,698               413.1 mean, 48.4    229.5 mean, 38.9
                                                 spread              spread
base           ``axi_clk``, all 131              416.4 mean, 10.7    216.8 mean, 7.2
                                                 spread              spread
trailer        ``clk``, all 16,089               492.4 mean, 42.7    262.8 mean, 27.5
                                                 spread              spread
trailer        ``axi_clk``, all 131              523.1 mean, 4.8     269.8 mean, 6.6
                                                 spread              spread
=============  ================================  ==================  ==================

The base figures come from the clock group report of run ``route-17`` and the trailer figures from that of run ``trailer-11``, on the routed wires. The trailer revision's ``clk`` tree is about 79 ps longer at the slow corner, so the chip must take each revision's insertion from its own Liberty view.

Resets
------

``rst_n`` resets the core and ``axi_rst_n`` the register domain. Both are active low, asserted asynchronously and released at any time, and each has its own synchronizer inside the block. Both clocks must run while either reset is asserted. The lengths are the same in both revisions.

==============  ====================  ==========================================================
reset           minimum length        effect at the ports
==============  ====================  ==========================================================
``rst_n``       8 ``clk`` cycles      ``upd_ready`` and ``snap_valid`` low from the synchronized
                                      reset until the 256-cycle init sweep ends, and price-base
                                      accesses answered with SLVERR
``axi_rst_n``   8 ``axi_clk`` cycles  every AXI4-Lite ready and valid output low, and the walk
                                      stopped after the snapshot in progress
==============  ====================  ==========================================================

Each minimum covers the sampling of the asynchronous edge, the two synchronizer stages, one distribution stage and the price-base handshake between the domains. The derivation is in the Snapshot cycler specification, section Clocks and resets. The pass-through has no reset and runs through both resets.

Pass-through
------------

``oe_out`` equals ``oe_in`` delayed by exactly two ``clk`` cycles in functional mode and through every reset; in scan shift its two stages are part of the chains. The first stage stands in the westmost channel of the block and the second in the eastmost, and the bus crosses on M6 with repeaters in the channels between.

The 851 ps of each boundary path is split between the neighbour and the block.

===============  =================================  ===================================
path             outside the block                  inside the block
===============  =================================  ===================================
``oe_in``        425 ps from the neighbour's clock  426 ps, of which about 291 ps is
                 edge to the pin                    wire and logic after uncertainty,
                                                    setup, skew and derate
``oe_out``       425 ps from the pin to the         426 ps, of which about 239 ps is
                 neighbour's capture edge           wire and logic after clock-to-output
===============  =================================  ===================================

Scan and test controls
----------------------

Scan uses ``scan_en``, ``test_mode``, ``scan_in[15:0]`` and ``scan_out[15:0]``. In functional mode ``scan_en`` and ``test_mode`` must be held at 0. In shift mode both are 1 and both clocks run at 5 ns. Sign-off times these two modes only. Capture, with ``test_mode`` high and ``scan_en`` low at the same 5 ns, is timed by the hand-off's capture mode (``constraints/capture.sdc``), whose report gives hold +9.6 ps at FF in ``route-17`` and +10.1 ps in ``trailer-11``, on the same worst ends as shift mode. Sixteen chains stitch every flip-flop. Chains 0 to 14 are in the ``clk`` domain and chain 15 in the ``axi_clk`` domain, and no chain mixes the two. The ``clk`` chains are balanced to within one flip-flop, so the longest chain, and with it the shift length of a pattern, differs between the revisions.

=========  ==========  ==========================  ========================  =============================
revision   flip-flops  chains 0 to 14 (``clk``)    chain 15 (``axi_clk``)    source
=========  ==========  ==========================  ========================  =============================
base       12,829      846 or 847 each             131                       run ``route-17``
trailer    16,220      1,072 or 1,073 each         131                       run ``trailer-11``
=========  ==========  ==========================  ========================  =============================

The macros are not on the chains. Each ``scan_out`` bit is driven by a buffer from the last flip-flop of its chain. In ``test_mode`` the reset synchronizers pass their pins straight through, so the tester controls both resets.

Power
-----

The supply pins are the block's M9 straps, ``VDD`` and ``VSS``, 23 shapes of each. The block's own grid runs on M8 and M9 and reaches the cells and macros through M7, M6 and M5 straps. Sign-off computes the drop with every one of those shapes held at the supply, so the chip must connect all of them.

The block takes 2% of the supply on each rail (14 mV of the 0.70 V that sign-off counts against) of the chip's drop budget, counted from its own M9 pins, in both revisions. The drops of the chip's grid and of the block add, so the chip's grid must hold its own drop to these pins within the chip's limit less 2%.

=============  ===================  ================  ================  ===========================
revision       run                  ``VDD``           ``VSS``           power, sustained workload
=============  ===================  ================  ================  ===========================
base           release-1.1-base     1.262%, 8.84 mV   1.098%, 7.69 mV   196.4 mW at TT
trailer        release-1.1-trailer  1.494%, 10.5 mV   1.309%, 9.16 mV   199.8 mW at TT
=============  ===================  ================  ================  ===========================

These figures are sign-off's static drop, with the currents of the workload run at TT, and they are the measure of the limit. The base's worst point on ``VDD`` lies near the north edge (x = 199.1 um, y = 194.7 um), where 8.84 mV leaves 5.2 mV of the block's share. The trailer's worst point on ``VDD`` lies beside the west column (x = 32.4 um, y = 39.7 um), where 10.5 mV leaves 3.5 mV of the block's share.

Sign-off counts each macro at the power of its Liberty view plus the specification's 2.5 mW for each bank and 1.2 mW for each register file. In run ``release-1.1-base`` that gives the macros 162.2 mW of the 196.4 mW, 111.4 mW from their views and 50.8 mW added, so the drop above rests on more macro power than the specification's figures alone. In ``release-1.1-trailer`` the macros take 162.3 mW of the 199.8 mW by the same count.

The drop report of each hand-off set (``snap_cycler_ir.rpt``) gives sign-off's drop figures, at the workload's activity and with the specification's macro power. They are taken from the ``ir`` check of the revision's sign-off run folder, which is ``build/signoff/snap_cycler`` for the base and ``build/signoff/snap_cycler_trailer`` for the trailer unless ``HANDOFF_SIGNOFF_RUN`` names another. The report names that folder, the configuration and its verdict, and the workload and corner of the power. It is written only when the run's ``ir`` check passed, the run is of the revision's configuration and it checked the DEF of the set. Sign-off's voltage at every cell supply pin comes with it, one file per rail (``snap_cycler_VDD.voltage.csv`` and ``snap_cycler_VSS.voltage.csv``, 7.1 MB each for run ``signoff-11``).

The hand-off sets of release 1.1 and earlier carry the flow's own analysis at the timer's default activity instead, one corner in each session. It read 2.01% on ``VDD`` at FF for ``trailer-11``, above the 2% that sign-off meets with the workload's currents, and is no measure of the limit.

The hand-off sets of ``route-27`` and ``trailer-22``, which are not released, carry the drop reports of their whole sign-off runs: 1.136% (7.95 mV) on ``VDD`` and 0.816% on ``VSS`` in ``signoff-29``, and 1.106% (7.74 mV) and 0.993% in ``signoff-30``. The worst points lie on clock buffers inside the regular grid, since the grid's rail-end straps feed the rows that end beside a macro (Floorplan, Power grid).

Differences between the revisions
---------------------------------

The two revisions have the same ports, pin places, outline, macro places, supply straps, port budgets, drivers and loads, clocks, reset lengths, modes and the same drop budget. What differs at the ports is the following.

======================================  ==================================  ==================================
item                                    base                                trailer revision
======================================  ==================================  ==================================
``snap_kind`` 2 (trailer)               never sent                          after the last data beat of every
                                                                            complete snapshot, marked last
beat marked ``snap_last``               last data beat, or the header of    the trailer beat (or an abort
                                        an empty book                       beat)
empty book                              header only                         header and trailer
full book, header to trailer            9 beats                             10 beats
``ID[7:0]``                             0                                   1
``CTRL`` or ``SCHEDULE`` write          takes effect at the next walk to    the same, though it reaches the
                                        start                               walker one cycle later
scan chains 0 to 14                     846 or 847 flip-flops               1,072 or 1,073 flip-flops
mean ``clk`` insertion at SS            413.1 ps (``route-17``)             492.4 ps (``trailer-11``)
Liberty views, insertion delay          own views                           own views
======================================  ==================================  ==================================

A trailer beat carries each side's total quantity and level count and the range of sequence numbers that the drain applied, as given in the Interface specification. Software that reads ``ID`` can tell the revisions apart. The pins, outline and macro places of the trailer revision are held to the base's by the frozen check of the trailer's sign-off configuration and by the macro-place match check (``make macro-match``).

Estimates
---------

The kit's macro Liberty views are typical-only, and the macros' power is their typical view's figure with the specification's figure added, so every figure that rests on the macros is an estimate. Sign-off derates the macros by 10% for timing. The following rest on them:

* every setup and hold arc of the Liberty views whose path passes through a macro, and the minimum period of each clock in those views where such a path sets it (``clk`` at SS: 835.3 ps for ``route-16`` and 838.8 ps for ``trailer-10``, the earlier layouts),
* sign-off's slack on every path through a macro, in ``release-1.1-base`` and ``release-1.1-trailer`` alike,
* the block's power, of which the macros are 162.2 of 196.4 mW in run ``release-1.1-base`` and 162.3 of 199.8 mW in ``release-1.1-trailer``, and with it the static drop on each rail.

Sign-off's worst setup in ``release-1.1-base`` is +29.5 ps at SS, from ``snap_ready`` to the enable of a clock gate, and its worst hold +8.5 ps at FF, from ``upd_data[45]`` to its spare register in the ingest port. Neither path passes through a macro. In ``release-1.1-trailer`` the worst setup is +21.0 ps at SS, from walk lane 7's ``record[27]`` to the packer's ``held_quantity[18]``, and the worst hold +10.0 ps at FF, from the walker's ``next_phase[2]`` to the scan input of ``next_phase[1]``; neither passes through a macro.

Hand-off views
--------------

The Makefile builds the following views for each revision from the routed database.

==============  ===========================================================================
view            contents
==============  ===========================================================================
GDS             the merged layout, macros included
LEF             outline, pins, obstructions and the M9 supply straps
Liberty         one timing view for each sign-off corner, functional mode
netlist         the routed gate-level netlist, scan chains stitched
SPEF            the extracted parasitics of the routed block
SDC             the block's constraints for the functional, shift and capture modes
==============  ===========================================================================

Abstract and timing views
~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` writes the abstract and the timing views of the finished layout into the final folder, beside the other views, and checks them against the routed netlist. The check fails unless the abstract and every Liberty view have exactly the netlist's ports as pins, and every Liberty view has setup or hold arcs to each clock and arcs from it. The views are made from the final routed database and its extracted parasitics, each in a session of its own. ``FLOW_FINAL=DIR`` on the command line makes them from an existing final folder without the layout stages, and ``REVISION=trailer`` makes those of the trailer revision.

======================  ======  ==============================================================
file                    corner  contents
======================  ======  ==============================================================
``snap_cycler.lef``     all     outline of 249.75 x 199.80 um as a ``BLOCK``, the 1,948 signal
                                pins (M5 on the north and south edges, M6 on the west and east
                                edges), ``VDD`` and ``VSS`` on their M9 straps, and every layer
                                from M1 to M9 obstructed over the whole outline
``snap_cycler_SS.lib``  SS      library ``snap_cycler_SS``, 0.63 V and 100 C
``snap_cycler_TT.lib``  TT      library ``snap_cycler_TT``, 0.70 V and 25 C
``snap_cycler_FF.lib``  FF      library ``snap_cycler_FF``, 0.77 V and 0 C
======================  ======  ==============================================================

Each Liberty view holds one cell, ``snap_cycler``, timed in functional mode. It gives the setup and hold arcs of the inputs against ``clk`` or ``axi_clk``, the clock-to-output arcs, the insertion delay of each clock tree, the minimum period and pulse width of each clock, and pin capacitances that include the wire to the first cell. The tables are indexed by input transition and output load, so the chip's own drivers and loads are timed at the chip. The views are written from the functional constraints with the ports undriven, so that no driving cell is counted into their arcs. ``scan_en`` and ``test_mode`` are held at 0 and have no arc, nor do the 56 input bits that the block never reads. The resets have a setup arc from their 425 ps bound and no hold arc. Shift mode has no timing view.

The kit's extraction rules hold one RC corner, so the one SPEF of the layout serves all three corners. The setup and hold arcs include the block's own on-chip variation derates (5%, and 10% on the macros). The clock-to-output and clock tree arcs are written without derates, so the chip's cell derate applies to them as to its own cells. On the ``route-04`` layout, an SS view written with every derate at 1.0 had the same delay arcs as the delivered one, and a setup requirement of -347.6 ps in place of -318.5 ps on ``oe_in[0]`` at zero transition.

The macros have typical-only Liberty views, which every corner uses, as the flow and sign-off do. Every arc and minimum period that a path through a macro sets therefore rests on typical macro timing, and is an estimate at SS and FF.

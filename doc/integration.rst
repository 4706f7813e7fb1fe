Integration notes
=================

The snapshot cycler is a flat hard block in ASAP7 for the market-data gateway chip, which carries four of them, one for each feed channel group. It takes normalized level updates and register accesses on its north edge, sends snapshots on its south edge and passes a neighbour's 576-bit order-entry bus from its west edge to its east edge. Both revisions have the same outline, pins and macro placement, so either can be placed in the same slot. The ports and registers are specified in the Interface specification, and the design in the Snapshot cycler specification.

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

Pins on the north and south edges are on vertical layers and those on the west and east edges on horizontal layers. The LEF view gives every shape. Every input is budgeted for a ``BUFx4_ASAP7_75t_R`` driver and every output for a 5 fF load. The block uses M1 to M7 for signals and M8 and M9 for its power grid.

Clocks
------

The chip must deliver ``axi_clk`` as its divide-by-two of ``clk``, with every ``axi_clk`` rising edge aligned to every other ``clk`` rising edge at the block's pins. The block's constraints take equal source latency on the two clocks and an alignment error of at most 10 ps. The two clocks are one synchronous family, and the block carries no synchronizer between them, so a larger error at the pins breaks timing on the crossing paths.

=============  ==========  =================================================
clock          period      note
=============  ==========  =================================================
``clk``        851 ps      core clock
``axi_clk``    1702 ps     divide-by-two of ``clk``, aligned at the pins
both, shift    5 ns        scan shift from the tester
=============  ==========  =================================================

Inside the block each clock has its own tree, and the ``axi_clk`` tree is delayed at its root so that the two trees reach the crossing registers within 30 ps. The insertion delay of each tree is given in the Liberty view and in the run record of the release. The chip balances its own registers on the ingest, snapshot and pass-through paths to that insertion.

Resets
------

``rst_n`` resets the core and ``axi_rst_n`` the register domain. Both are active low, asserted asynchronously and released at any time, and each has its own synchronizer inside the block. Both clocks must run while either reset is asserted.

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

``oe_out`` equals ``oe_in`` delayed by exactly two ``clk`` cycles, in every mode. The first stage stands in the westmost channel of the block and the second in the eastmost, and the bus crosses on M6 with repeaters in the channels between.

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

Budgets count from the mean clock arrival at the block's port registers, which lie within 30 ps of that mean.

Scan
----

Scan uses ``scan_en``, ``test_mode``, ``scan_in[15:0]`` and ``scan_out[15:0]``. In functional mode ``scan_en`` and ``test_mode`` must be held at 0. In shift mode both are 1 and both clocks run at 5 ns. Sixteen chains stitch every flip-flop. Chains 0 to 14 are in the ``clk`` domain and chain 15 in the ``axi_clk`` domain, and no chain mixes the two. The scan ports have 1.0 ns of input and output delay at 5 ns. The macros are not on the chains. Each ``scan_out`` bit is driven by a buffer from the last flip-flop of its chain. In ``test_mode`` the reset synchronizers pass their pins straight through, so the tester controls both resets.

Power
-----

The supply pins are the block's M9 straps, ``VDD`` and ``VSS``. The block's own grid runs on M8 and M9 and reaches the cells and macros through M7, M6 and M5 straps. The macros draw 50.8 mW together (2.5 mW for each of the 16 banks and 1.2 mW for each of the 9 register files).

The block is signed off with a static drop within 2% on each rail, counted from its own M9 pins. In the chip the drops of the chip's grid and of the block add, so the chip's budget for the drop to these pins is its own limit less the block's figure, which the release's IR report gives.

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
SDC             the block's constraints for both modes, by clock and interface
==============  ===========================================================================

The kit's macro Liberty views are typical-only. Sign-off derates those instances by 10%, but every timing and power figure that depends on them, in the block's Liberty view and in the reports, is an estimate.

Abstract and timing views
~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` writes the abstract and the timing views of the finished layout into the final folder, beside the other views, and checks them against the routed netlist. The check fails unless the abstract and every Liberty view have exactly the netlist's ports as pins, and every Liberty view has setup or hold arcs to each clock and arcs from it. The views are made from the final routed database and its extracted parasitics, each in a session of its own. ``FLOW_FINAL=DIR`` on the command line makes them from an existing final folder without the layout stages.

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

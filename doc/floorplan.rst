Floorplan
=========

The snapshot cycler is a flat block of 25 macros and the standard cells around them. Sixteen book banks stand
in two tiers along the north and south edges, the nine register files in two columns along the west and east
edges, and the logic fills the channels between the banks and the band between the tiers. Every size and place
below is computed by ``flow/floorplan.py`` from the settings in ``flow/floorplan.json`` and the synthesized
netlist, which it searches for the macros by master name and for the ports by prefix.

Outline
-------

The outline is a rectangle of exactly 1.25:1, wider than tall. Rows are 0.27 um high and sites 0.054 um wide,
so a die that keeps whole rows and sites at that ratio is a multiple of 1.35 by 1.08 um. The core lies 1.08 um
(four rows, twenty sites) inside the die on every side.

Utilization is the synthesized standard-cell area, with every flip-flop counted as the scan flip-flop that
replaces it, over the usable row area. The usable rows are the core less the macros, their keep-outs and the
row pieces that are too short to hold a well tap. The outline is sized for the trailer revision. Its area is
taken from its own synthesis where that exists, else as the base area times the ratio recorded in
``flow/floorplan.json``.

The outline is the smallest multiple of 1.35 by 1.08 um whose usable rows hold the trailer area at 57% or
less, and whose channels and band leave rows of at least 14 um. ``make outline`` synthesizes both revisions
and runs the search (``flow/floorplan.py size``), and ``OUTLINE_WRITE=1`` records the result. Setting
``frozen`` in ``flow/floorplan.json`` stops the search from writing, so that both revisions share one outline.
The outline was sized in run ``floorplan-01`` and frozen at RTL freeze (commit 97ce4b7, ``LANES`` = 8).

=====================================  =====================  ==============================================
figure                                 value                  source
=====================================  =====================  ==============================================
die                                    249.75 x 199.80 um     ``floorplan-01``, frozen at RTL freeze
core                                   247.59 x 197.64 um     ``floorplan-01``
core area                              48,934 um2             ``floorplan-01``
macros                                 25,000 um2             16 x 1,404.48 + 9 x 280.90
usable rows                            18,081 um2             rows of the ``route-17`` and ``trailer-11`` layouts
base standard cells, scan included     8,565 um2              ``route-17``
trailer standard cells, scan included  10,229 um2             ``trailer-11``
base utilization                       47.4%                  ``route-17``
trailer utilization                    56.6%                  ``trailer-11``
=====================================  =====================  ==============================================

Run ``route-17`` is the base revision's final layout and ``trailer-11`` the trailer revision's, both built by
``make flow`` at commit 4849014. The utilizations are those that the floorplan check gave on the two layouts
as placed. It counts the synthesized netlist that each layout was made from, as described above, so the
buffers that the clock tree and the ECO add later are not in it, over the rows of the placed layout, which
are the same in both. The whole sign-off reports a utilization of its own, which counts the macros and every
cell of the routed layout over the core area that the sign-off measures, and reads far higher (78.5% for the
base in ``release-1.1-base`` on ``route-17`` and 83.2% for the trailer in ``release-1.1-trailer`` on
``trailer-11``, and 78.6% and 83.1% for the earlier layouts ``route-16`` and
``trailer-10`` in ``signoff-06`` and ``signoff-07``). It is not the plan's measure.

The final layouts hold the following placed instances, counted in their DEF files.

===============  ================  ======  ======  ======
layout           standard cells    taps    macros  total
===============  ================  ======  ======  ======
``route-17``     62,265            5,724   25      68,014
``trailer-11``   73,395            5,724   25      79,144
===============  ================  ======  ======  ======

The sizing in ``floorplan-01`` took its usable rows from the outline arithmetic, 18,121 um2 (the core less the
macros, 5,050 um2 of keep-outs beyond them and 763 um2 of row pieces under 14 um), and the base area of the
synthesis at commit a1739d2 (8,516 um2) with the ratio of the two revisions' areas at commit 5de5904 (1.197),
which gave 56.3% and 47.0%. The layouts have 40 um2 less of rows than that arithmetic. The figures of the
final layouts above replace those of the sizing.

In the final layouts the trailer revision's cells take 1.19 times the base's area, far more than the 6,000
instances first assumed, because most of what it adds is registers. The next smaller outline, 248.40 x
198.72 um, has 17,620 um2 of rows by the sizing arithmetic and would hold the cells of ``trailer-11`` at 58.1%.

Macros
------

The banks (``fakeram_256x128``, 16.72 x 84.00 um) stand upright, eight in each tier, flush with the north and
south core edges. Their pins all lie on one vertical edge on M4. They are placed in mirrored pairs, so that
the pins of both banks of a pair face a shared vertical channel. The left bank of each pair is mirrored about
the vertical axis (``MY``) and the right bank is not (``R0``). Channel ``k`` serves bank position ``k``. Its
north pair holds groups 0 (left) and 1 (right) and its south pair groups 2 and 3. The backs of neighbouring
pairs face each other 0.1 um apart, since no pin needs room there and rows between them would be too short to
use.

Banks are matched to slots by their instance names (``u_bank_g<group>_k<position>``, by the patterns in
``flow/floorplan.json``). Where the names match no pattern the generator reads ``flow/bank_map.json``, an
explicit map of instance name to group and position, and fails if neither gives all sixteen slots.

The register files (``fakeregfile_128x64``, 8.36 x 33.60 um) stand in a column on each side edge, with their
pins facing inward. The west column holds delta queues 0 and 1, the sequence memory, and delta queues 2
and 3, from north to south. The east column holds delta queues 4 to 7. Both stacks are centred on the band,
beside the drain, and the sequence memory sits at the band's height, nearest the steer. The sequence memory is
found by its name (``seq``) and each queue by the last number of its name.

Every macro edge is snapped to the site grid, and its height to the M4 track pitch of 0.048 um so that the
M4 pins lie on tracks. Each macro is then moved left, by less than one M5 pitch, until an M5 track runs 8 nm
inside its pin centres. With a track exactly on a pin centre the router drops a via onto the pin, and the
metal patch it adds on M4 reaches the macro's own M4 supply straps. On the first routed run with unaligned
macros this gave 1,253 spacing and short markers at the east register-file column, and none after the
alignment.

Channels, band and keep-outs
----------------------------

The keep-out around every macro is 2 um, as narrow as the tap rule and pin access allow. Rows are cut at the
keep-outs, and the row pieces that remain under 14 um are removed before the taps go in, because a piece that
short gets no well tap. This removes the pockets above and below the east column and between stacked register
files.

The macros are fixed before placement, and the macro placer's halo, which also keeps cells off fixed macros,
is set to the same 2 um. The platform's halo of 10 um had kept cells up to 6 um from the banks, which emptied
a third of every channel's rows and packed the rest to 85%.

The width left between the side columns and the tiers is shared equally by the four channels:

.. code-block:: text

   channel = (core width - 2 x (8.36 + 2 x 2) - 8 x 16.72) / 4

The band is the height between the tiers, the core height less 2 x 84 um. At the outline above each channel is
21.94 um between bank edges, with 17.94 um of rows, and the band is 29.62 um high, with 25.62 um of rows.
The gap between a side column and the nearest bank is the two keep-outs alone.

Pins
----

All 1,948 signal pins are placed by ``flow/floorplan.py`` at fixed places, so that both revisions, whose ports
are the same, get the same pins.

=======  =====  ===========================================================================  =================
edge     layer  ports                                                                        pitch
=======  =====  ===========================================================================  =================
north    M5     ``upd_*`` and ``s_axi_*`` at the centre; clocks, resets, ``scan_en``,        0.192 um
                ``test_mode``, ``scan_in`` and ``scan_out`` 4 um to the west of them
south    M5     ``snap_*``, spread over the edge less 4 um at each end                       0.432 um or more
west     M6     ``oe_in``, spread over the height less 4 um at each end                      0.320 um or more
east     M6     ``oe_out``, on the same tracks as ``oe_in``                                  as west
=======  =====  ===========================================================================  =================

North and south pins stand on M5, which crosses the banks freely, and east and west pins on M6, the
horizontal layer above the register-file columns. Bit ``i`` of ``oe_in`` and of ``oe_out`` share one M6 track,
so the pass-through crosses the block in straight lines.

Power grid
----------

The macros block M1 to M4, and signals use M2 to M7. The grid is written in ``flow/pdn.tcl``.

======================  ======  ==========  ==========  =========================================================
layer                   role    width (um)  pitch (um)  joins
======================  ======  ==========  ==========  =========================================================
M1, M2                  rails   0.018       0.54        every row
M5                      straps  0.12        5.4         the M2 rails, through a stack of vias
M6                      straps  0.288       10.8        M5 where they cross, under the M8 straps
M7                      straps  0.544       10.8        M6 and M8 where they cross, under the M9 straps
M8                      mesh    1.6         10.8        M7
M9                      mesh    1.6         10.8        M8; its straps are the block's supply pins
M5 over macros          straps  0.12        2.7         the macros' M4 supply pins, and M6 above
M7 over register files  straps  0.544       2.7         M6 below and M8 above
M5 at rail ends         straps  0.12        one pair    the M2 rails of a row end beside a macro, and M6 above
======================  ======  ==========  ==========  =========================================================

The pitch is that of one net's straps, and VDD and VSS alternate within it. The deck allows M6 no wider than
640 nm across its direction, so M5 cannot join the 1.6 um M8 straps through a plain via stack. The M6 and M7
straps carry the current between them instead. V6 and V7 are cut at a pitch of 0.078 um, because the default
arrays break the via spacing rules, and V8 at 0.114 um. The macro grid keeps its straps within each macro and
the keep-out around it, so the core's M5 straps stop 2 um from every macro. The register files stand in
narrow columns at the east and west edges, where the core's M7 straps alone left up to 8 um of M6 between a
register file's M5 straps and the mesh, and the east column dropped 2.1% (run ``route-05``). Their own M7
straps at 2.7 um brought the worst drop back to the standard cells. The M6 and M7 straps take about 7% and
12% of those layers' tracks.

The keep-out leaves the rows that end beside a macro with rails that run up to 5 um past the last core strap,
fed from one side only. On such a row end beside a north-tier bank the trailer revision dropped 2.046% on VDD
(run ``signoff-28``), and the base read its worst drop at the same place (1.403%, ``signoff-27``). The grid
step therefore adds a short M5 strap pair over every row end where a rail runs on over half a pitch (2.7 um)
past its last strap, joined to the rails and to the M6 straps like the core's (the hook is named in
``tools/README.rst``). In both revisions that gives nine pairs, beside eight banks and one register file. With them
the worst drop on VDD is 1.136% in the base and 1.106% in the trailer revision, inside the regular grid (runs
``signoff-29`` and ``signoff-30``).

The platform gives M8 and M9 no resistance, which stops the drop analysis of the final report. Before that
report ``flow/final_pre.tcl`` sets them to the extraction rules' 8.4e-3 and 8.9e-3 ohm per square.

Spare cells
-----------

A late functional change must be made in the metal and via layers alone, on cells that are already placed.
Both revisions therefore carry clusters of spare cells, placed by ``flow/spares.tcl`` (``make spares``) after
placement repair and before the clock trees. The content of a cluster is sized from the changes that this
block meets: a register field (a few flip-flops, their decode and a read-mux term per bit), a control term in
the walker or the bank engines (two to four gates), a bit of the snapshot datapath (an AND-OR per bit and its
select), and a counter of a few bits (a flip-flop, an XOR2 and an AND2 per bit). The kit's half adder comes
only in the fractional size that the flow bars for pin access, so an increment is built from XOR2 and AND2.

=========================================  =======  ==========================================================
cells (RVT)                                count    serves
=========================================  =======  ==========================================================
``INVx2``, ``INVx4``                       2, 1     polarity, selects
``BUFx2``, ``BUFx4``                       1, 1     a long new net, a new load on a weak driver
``NAND2x1``, ``NOR2x1``                    2, 2     control terms, decode
``AND2x2``, ``OR2x2``                      1, 1     carry, enables
``AOI21x1``, ``OAI21x1``                   1, 1     control terms
``AOI22x1``, ``OAI22x1``, ``AO22x1``       1, 1, 1  read-mux terms, datapath selects
``XOR2x1``, ``XNOR2x1``                    1, 1     counter bits, compares
``SDFHx1``                                 3        register bits
``TIEHIx1``, ``TIELOx1``                   1, 1     new constants
=========================================  =======  ==========================================================

A cluster holds these 23 cells and four tie-low cells that tie off their 51 inputs, at most 16 to a tie cell,
in 3.27 um2. The number of clusters is 1.8% of the placed standard-cell area (``SPARE_SHARE``) over the
cluster area. They are placed in this order:

* a seventh of them near the registers of the north and south ports, shared by their counts, at equal steps
  along each group and 8 um toward the middle of the block, so that they stay off the port registers;
* a twentieth near the registers of the pass-through bus (the west and east pins), 8 um inward;
* then one at the logic cell farthest from every cluster, again and again, until every logic cell lies
  within 25 um of a cluster (``SPARE_REACH_UM``, Manhattan), or the count is spent;
* the rest in proportion to the logic area of each region, at equal steps of the cumulative area along the
  region's long axis (down a channel, across the band).

The script finds the regions from the placed macros: the tiers are the macros that reach furthest north and
south, the channels are the gaps of 10 um or more between the north tier's macros, and the band lies between
the tiers. Cells near the port registers and within 4 um of the north and south edges are not taken as
points. Clusters start on logic cells, which lie in rows clear of the macro keep-outs, and the legalizer
places every spare in a free site nearby.

Every spare input is tied low, every output is left open, and the spare flip-flops have their clock, data,
scan input and scan enable tied low and stand outside the scan chains. Spares are named ``spare_c<cluster>_``
and marked don't-touch, so that no later repair sizes or removes them. The stage writes the list of clusters
and cells to ``spares.txt`` beside its database, and ``make spares-map`` draws them over the finished layout
(``flow/spares_map.py``). Sign-off's structure check passes the spares with no listed exception.

Each bit of ``METAL_ID`` is the output of a tie cell of its own, which synthesis keeps as a box and the flow
maps to the kit's tie cell (``rtl/metal_id.sv``, ``flow/map_ties.py``). The floorplan marks those four tie
cells don't-touch before the tie fanout repair (``flow/footprint.tcl``), which would otherwise replace them by
tie cells named after their loads, and the spare stage places beside each a tie cell of the other kind,
``metal_id_alt_<bit>``, with its output open. A metal-only change moves the bit's net from the one to the
other.

==========================================  ===============================  ===============================
figure                                      base (``route-27``)              trailer (``trailer-22``)
==========================================  ===============================  ===============================
clusters                                    56                               66
by region: band, channels 1 to 4            12, 7, 10, 8, 8                  17, 9, 8, 9, 10
near north, south ports; pass-through bus   6, 2; 3                          6, 4; 3
spare cells, area                           1,512, 182.9 um2                 1,782, 215.6 um2
share of the placed cell area               1.91% of 9,584.4 um2             1.89% of 11,409.5 um2
farthest logic cell from a spare flip-flop  27.4 um                          25.8 um
placed utilization of the rows, without     53.0%                            63.1%
and with spares                             54.0%                            64.3%
==========================================  ===============================  ===============================

The placed utilization counts every standard cell of the placed layout but taps over the 18,081 um2 of usable
rows, after placement repair. The starting utilization of the outline's sizing counts the synthesized cells
and is 48.9% and 58.3%.

Metal-only change
-----------------

The spare clusters and the ``METAL_ID`` tie pairs stay in both revisions for later changes of the metal and
via layers. The pass number (Interface specification, Pass number) was first made that way, on the routed base
layers of release 1.2 (runs ``metal-01`` and ``metal-trailer-01``, run record metal-01: metal-only change of
the pass number), with the notes of what it moved in :doc:`metal_changes` and :doc:`metal_changes_trailer`.
The sources now carry the pass number, so every layout holds it in all layers. The stage's script
(``flow/metal_eco.tcl``), its patch in ``eco/`` and its sign-off configurations stay in the tree outside the
build and run at commit a1f3ade.

Checks
------

``flow/check_floorplan.py`` holds the placed layout and the flow's settings to this plan: the outline and
its ratio, the trailer utilization estimate over the rows of the layout, cells and rows clear of the
keep-outs, no row under 14 um, every bank facing a partner across a channel of at least 18 um, every register
file in a side column facing inward, every pin on its edge and layer with ingest and AXI at the north centre
and the snapshot stream spread along the south, the supply pins on M9, the sixteen scan chains and the
buffered scan enable, and the signal layers M2 to M7. It runs from ``make check-floorplan``.

The trailer revision must keep the base revision's outline, pins and macro places. The frozen check of the
trailer's sign-off configuration compares its pins, pin order and outline with the base revision's final layout,
and the macro-place match check (``make macro-match``) compares its macro places and supply pins with the same
layout. The frozen check (pins, pin order and outline) passed in ``signoff-07`` and, against ``route-17``, in
``release-1.1-trailer``, and the macro-place match passed on ``trailer-11``.

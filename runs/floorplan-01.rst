Outline and floorplan
=====================

Run ``floorplan-01``, commit 30a5e06. ``flow/floorplan.py size`` read the netlist of run ``synth-01`` and
searched the outlines of 1.35 x 1.08 um steps for the smallest whose usable rows hold the trailer estimate at
57% or less with channels and band of at least 14 um of rows.

.. code-block:: text

   die_um                   [247.05, 197.64]
   core_area_um2            47871.097
   macro_area_um2           24999.744
   keepout_area_um2         5048.061
   row_area_um2             17122.445
   short_row_area_um2       700.846
   channel_um               21.32
   band_um                  27.456
   final_cell_area_um2      9750.874
   final_utilization        0.569
   base_utilization         0.507
   base_cell_area_um2       8681.778
   base_instances           48724

The outline is 247.05 x 197.64 um, larger than the 236 x 189 um that the plan expected. The smallest outline
that the macro arrangement allows is 236.25 x 189.00 um, with 13,168 um2 of usable rows, which would hold
7,506 um2 of cells at 57%. The first synthesis gives a trailer estimate of 9,751 um2, so the outline grows by
eight steps. The RTL of commit a1739d2 (46,406 cells, 8,516 um2) gives the same outline at 56.2% and 49.7%.
The outline is not frozen.

Sizing from both revisions
--------------------------

Once the trailer revision synthesized (commit 5de5904, ``make synth REVISION=trailer``), its area replaced the
estimate. Commit 35e4d69 had recorded the ratio of the two revisions' areas before the scan swap (1.184); with
the scan swap counted the ratio is 1.197:

.. code-block:: text

   die_um                   [249.75, 199.8]
   row_area_um2             18121.333
   channel_um               21.944
   band_um                  29.616
   final_cell_area_um2      10194.6276
   final_utilization        0.5626
   base_utilization         0.47
   base_cell_area_um2       8516.455
   trailer_area_ratio       1.1971

=========================  ==================  ==========  ==========  =========
sizing                     outline (um)        rows (um2)  trailer     base
=========================  ==================  ==========  ==========  =========
6,000-instance estimate    247.05 x 197.64     17,122      56.9%       50.7%
trailer synthesized        249.75 x 199.80     18,121      56.3%       47.0%
=========================  ==================  ==========  ==========  =========

The arrangement differs from the plan's own arithmetic in one place. The plan keeps 4 um between the backs of
neighbouring bank pairs. The backs carry no pins, and rows in a gap that narrow would get no tap, so the backs
stand 0.1 um apart and the width goes to the channels.

Floorplan check
---------------

``flow/check_floorplan.py`` passed on the placed layout of run ``route-02``:

.. code-block:: text

   utilization: rows 17092 um2, base cells 8516 um2 (49.8%), trailer estimate 9618 um2 (56.3%)
   chains: 16, 12825 flops, lengths 131 to 847
   check_floorplan: PASS, 440 checks

It was seen to fail on two faulty copies of that layout written by ``tests/cases/floorplan_mutations.py``:

.. code-block:: text

   == turned_bank   (u_bank_g0_k0 unmirrored)
   FAIL bank u_bank_g0_k0.u_macro does not face a partner's pins across a channel of 18.0 um
   FAIL bank u_bank_g1_k0.u_macro does not face a partner's pins across a channel of 18.0 um
   check_floorplan: FAIL, 2 of 440 checks
   == moved_pin     (oe_in[0] on the north edge)
   FAIL 1 pins off their side or layer, first ['oe_in[0] on north M5']
   check_floorplan: FAIL, 1 of 440 checks

Both exited with 1.

Macro pin access
----------------

The first detailed route of the floorplan, made before the RTL existed on a stand-in netlist with the same
macros and ports that the repository does not keep, left 1,282 markers, 1,253 of them within 0.5 um of the east register-file column: M4 spacing and
shorts between signal wires and the macro's own M4 supply straps. The east column stood with its pin centres
exactly on M5 tracks, so the router dropped vias onto the pins and added M4 patches that reached the straps;
the west column, whose pins lay off the tracks, had none. Every macro is now moved left, by under one M5
pitch, until a track runs 8 nm inside its pin centres. The next route left 24 markers, all between the backs
of bank pairs that had come to touch after the move; with the backs 0.1 um apart the route closed with none.

=============================  =======  ========
macro placement                markers  of them
=============================  =======  ========
site grid only                 1,282    1,253 at the east column
pins off the M5 tracks         24       24 between touching bank backs
backs 0.1 um apart             0
=============================  =======  ========

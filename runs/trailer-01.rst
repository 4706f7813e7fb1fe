First layout of the trailer revision
====================================

Run ``trailer-01``, commit 1ca1b7c, ``make picture REVISION=trailer`` with 8 threads, in the revision's own
folders (``build/trailer/synth`` and ``build/trailer/flow``). It takes ``designs/snap_cycler_trailer.json``,
whose RTL defines ``SNAP_CYCLER_TRAILER``, and the same ``flow/floorplan.json`` as the base.

The generator wrote the same outline, the same 25 macro places and the same 1,948 pin places as for the base
revision: the two ``build/*/flow/floorplan/floorplan.json`` files agree in ``die_um``, ``macros`` and
``pins``. ``make check-floorplan REVISION=trailer`` passed:

.. code-block:: text

   utilization: rows 18081 um2, base cells 8612 um2 (47.6%), trailer cells 10195 um2 (56.4%)
   chains: 16, 16193 flops, lengths 131 to 1071
   check_floorplan: PASS, 440 checks

Routed timing, after the ECO, on extracted wires at both corners:

.. code-block:: text

   eco before: setup -81.82 ps, total -494.3 ps, hold -4.72 ps
   eco: repairs {-setup -hold}, 2 cells added, 23 nets rerouted
   eco after: setup -40.11 ps, total -285.5 ps, hold 10.35 ps

   2325 endpoints read, 17 failing, worst -40.1 ps, total -285.3 ps
   endpoints    worst      total  start unit -> end unit
          10    -40.1     -259.3  u_axi_regs -> u_walk_ctrl
           2     -6.8       -8.1  u_drain -> top
           2     -7.1       -7.5  u_drain -> g_engine[*].u_engine
           2     -4.1       -7.4  u_delta_queue -> u_queue_m*
           1     -3.0       -3.0  u_snap_packer -> u_snap_packer.g_trailer

The worst group is the path from the AXI register ``cfg_stride`` into the walker's ``pointer`` across the
clock crossing, in one ``clk`` period through the pointer arithmetic. It met by 15 ps in the base layout of
``route-04`` and missed by 40 ps in ``route-02``, so it sits at the edge in both revisions; registering the
stride in the ``clk`` domain would take it off the crossing. The trailer unit itself has one endpoint at
-3 ps.

==========================  ===============  ===============
figure                      base (route-04)  trailer-01
==========================  ===============  ===============
flow setup after ECO        +0.3 ps          -40.1 ps
flow hold after ECO         10.5 ps          10.4 ps
router markers              0                0
cells                       63,917           74,510
standard-cell area          10,029 um2       12,038 um2, 66.4% of the rows
SLVT                        15.6%            19.8%
VDD, VSS drop (flow)        2.08%, 1.54%     1.62%, 1.60%
==========================  ===============  ===============

Sign-off was not run on this layout.

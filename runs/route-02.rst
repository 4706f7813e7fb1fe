Routing, ECO and GDS
====================

Runs ``route-01`` (commit bd536ab) and ``route-02`` (commit a1739d2), ``make gds``. Both routed on M2 to M7
with no marker from the router's own check and no antenna fault (ASAP7 carries no antenna rules), and both
wrote a merged GDS, in which the register files have no layout (``GDS_ALLOW_EMPTY``).

Drop on the first grid
----------------------

The final report of ``route-01``, at the slow corner with the Liberty power of every instance (163 mW, of
which 111 mW in the macros), gave a worst drop of 99 mV (15.8%) on VDD and 82 mV on VSS, with an average of
6.3 mV. The worst nodes were all register files:

.. code-block:: text

   u_queue_m7.u_macro,VDD,M1,241.7720,42.5280,0.530623
   u_queue_m2.u_macro,VDD,M1,5.2600,61.3440,0.542494
   u_queue_m6.u_macro,VDD,M1,241.7720,80.1600,0.543593

A register file is 8.36 um wide, so its M5 straps at 2.7 um gave it one or two straps of each net, and the M8
straps at 21.6 um crossed it only once or twice. Their M5 straps now stand at 1.08 um and the M8 and M9 mesh
at 10.8 um; the banks keep 2.7 um.

=======================  ===============  ===============
grid                     worst VDD drop   worst VSS drop
=======================  ===============  ===============
first (route-01)         15.8%            13.0%
denser (route-02)        1.52%            1.94%
=======================  ===============  ===============

These are the flow's figures with the Liberty power of the macros, which the kit gives only at its typical
corner, so they are estimates. Sign-off takes 2.5 mW for each bank and 1.2 mW for each register file, and the
workload's activity; its drop figure was not run.

ECO on unannotated wires
------------------------

The ECO of ``route-01`` reported setup worsening from -4 to -79 ps after a hold repair. The router's
``extract_parasitics`` does not annotate timing by itself, so both reports had timed the design without
wires. The ECO now writes the extraction to SPEF and reads it back for each corner before it times, and it
repairs only checks that fail, with the router keeping every other cell in place.

Routed timing
-------------

``route-02``, after the ECO, on extracted wires at both corners, with the flow's constraints (functional
mode, ``scan_en`` left free for hold):

.. code-block:: text

   eco before: setup -55.10 ps, total -586.6 ps, hold 10.14 ps
   eco: repairs {-setup}, 0 cells added, 0 nets rerouted
   eco after: setup -55.10 ps, total -586.6 ps, hold 10.14 ps

   2327 endpoints read, 22 failing, worst -55.1 ps, total -586.6 ps
   endpoints    worst      total  start unit -> end unit
          17    -40.2     -381.3  u_axi_regs -> u_walk_ctrl
           4    -40.4     -150.2  port snap_ -> u_snap_packer.g_store[*].u_entry_gate
           1    -55.1      -55.1  port snap_ -> u_snap_packer.u_out_gate

Two groups remain, and neither is one that the ECO can mend by sizing:

- ``snap_ready`` drives the enables of the packer's clock gates (``u_out_gate`` and the four
  ``g_store[*].u_entry_gate``). A gate's clock pin sits high in the tree, about 100 ps before the registers
  whose mean arrival the 380 ps input budget counts from, so the enable has that much less time than the
  register paths that the budget was derived for.
- ``u_axi_regs.cfg_stride`` feeds ``u_walk_ctrl.pointer`` directly across the crossing, through the pointer
  arithmetic, in one ``clk`` period.

=================  =====================
figure             route-02
=================  =====================
setup WNS, TNS     -55.1 ps, -586.6 ps
hold WNS           10.1 ps
global route       1,786 tracks over the adjusted capacity on 1,658 gcell edges, all with free tracks;
                   M6 the busiest at 55.7%
router markers     0
cells              61,994 and 5,628 taps, 9,874 um2
SLVT               17.7%
=================  =====================

The global route's excess is measured against capacity reduced by the flow's adjustment of 0.25, and the
detailed route closed without markers. Detailed routing started here with setup missed by the two groups
above, against the rule that it starts only when timing is nearly met; continuous integration routes every
landing. Sign-off timing (``signoff run --only timing``) was not run on this layout.

First whole sign-off
====================

Run ``signoff-01``: ``signoff run signoff/snap_cycler.toml -j 6`` on the routed base revision of run ``route-02``
(layout from commit a1739d2, copied aside so that later flow runs could not change it under the check). The
timing audit of the clock and exception checks had not ended after 90 minutes, so the run has no verdict line;
every other check reported, as below.

.. code-block:: text

   PASS  lock, placement, size (46115 of 172000 cells), grid, design, lvs, macros, coverage, electrical,
         parasitics, corners, routing, bench, gatesim (24 of 24)
   FAIL  structure    drivers: nets with drivers that can fight not listed: scan_out[0]
   FAIL  crossings    reset/rst_n: rst_n to core_reset: stage 1 of 2 (core_reset) must feed one flip-flop
                      of its own clock and nothing else, and feeds clockgate$_1.ENA ... and 434 more
   FAIL  equiv        macros: 1 of 3538 macro inputs differ from the synthesised netlist:
                      u_queue_m4.u_macro/wdata_in[63]
   ERROR power, ir    power.workload is plusargs, or one of the bench's runs: test=workload,seed=1, ...
   FAIL  slack        setup/func/SS: -0.051193 ns, snap_ready to u_snap_packer.u_out_gate.u_cell/ENA;
                      17 of 29704 endpoints miss
                      hold/shift/SS: -0.04716 ns, axi_rst_n to u_axi_reset_sync.first_stage$_DFF_P_/D
   FAIL  rtl          macros: u_queue_m4.u_macro/wdata_in[63] differs from the RTL
   FAIL  drc          rule/M6.W.2: 397 of 'Max. vertical width of M6 : 640nm'
                      rule/V7.M7.EN.1: 40 of 'Min. enclosure of V7 by M7 on at least two opposite sides'
   FAIL  mutants      all and control below their bars

Causes and fixes
----------------

``structure``, ``equiv`` and ``rtl`` share one cause. The RTL ties ``scan_out`` low, synthesis names its
constant net ``scan_out[0]`` and shares it with the constant input ``wdata_in[63]`` of ``u_queue_m4``. The scan
stitch moves the port to the last flop of chain 0 but the constant net keeps the port's name, and the
netlist written from the layout joins the two. The fix belongs in the stitch, which must rename the old net.

The crossing failure came from the reset synchronizer's test bypass. Synthesis built the mux
``test_mode ? pin : second_stage`` as an OA222 whose consensus term keeps the raw pin on a path in functional
mode, so the check saw ``rst_n`` reaching the distribution register. The bypass is now an AND-OR, which the
case analysis on ``test_mode`` cuts (commit "Reset synchronizer: test-mode bypass as an AND-OR").

The setup miss was the packer's output clock gate, whose enable depended on ``snap_ready`` (380 ps input
budget) and met the early clock of the gate cell. The gates now open on what could load and ``snap_ready``
selects the data (commit 5de5904). Run ``route-03`` then met setup at sign-off's slack check with +10.6 ps.

The shift-mode hold miss is on the reset pins, which are ordinary inputs in shift mode. The flow now repairs
hold on them in that mode (``route-03`` left -23.4 ps).

The DRC markers lie on the power grid's M5 to M8 via stacks: a stack under a 1.6 um M8 strap leaves M6
landings taller than the 640 nm that the deck allows, and V7 lacks enclosure on the M7 landings. The grid
needs M6 and M7 straps of their own, or narrower M8 straps at the stacks. Not fixed yet.

``power`` and ``ir`` did not run because the workload was named without its seed; the configuration now names
``test=workload,seed=1``. Sign-off's own drop figure is therefore still missing.

=====================  ==================  ==========================
item                   signoff-01          after the fixes
=====================  ==================  ==========================
setup, func, SS        -51.2 ps            +10.6 ps (route-03)
hold, shift, SS        -47.2 ps            -23.4 ps (route-03)
crossings              rst_n to core_reset not yet rerun
drc                    2 rules             not yet fixed
=====================  ==================  ==========================

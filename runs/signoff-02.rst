Partial sign-off of the layout that meets timing
================================================

Run ``signoff-02``: ``signoff run signoff/snap_cycler.toml -j 4 --only structure,crossings,drc,power,ir,routing,equiv``
on the layout of run ``route-04`` (RTL of commit 5de5904, flow of commit 20e374a), copied aside. Its timing
had passed sign-off's slack check in every mode and corner in ``route-04``. The function checks run in CI.

.. code-block:: text

   FAIL  structure    drivers: nets with drivers that can fight not listed: scan_out[0]
   PASS  crossings    3 of 3 items passed
   FAIL  equiv        macros: 1 of 3538 macro inputs differ from the synthesised netlist:
                      u_queue_m4.u_macro/wdata_in[63]
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
         Percentage drop  : 1.32 %     (VDD, 23 pin shapes on M9)
         Percentage drop  : 1.10 %     (VSS)
   FAIL  drc          rule/M6.W.2: 417 of 'Max. vertical width of M6 : 640nm'
                      rule/V7.M7.EN.1: 83 of 'Min. enclosure of V7 by M7 on at least two opposite sides'

The crossing failure of ``signoff-01`` is gone with the AND-OR test bypass of the reset synchronizer. The
structure and equivalence failures are the constant net that kept the name ``scan_out[0]``; this layout was
stitched before the stitch learnt to rename it (commit f130766), so they were expected here. The DRC markers
are the power grid's via stacks, as in ``signoff-01``, and are not fixed. The drop is within 2% on both rails
at the workload's activity with 2.5 mW for each bank and 1.2 mW for each register file; the macro power is
what the specification states, so the figure is an estimate.

Not run here: the clock, electrical, placement, grid, macro, LVS and gate-level checks, and the whole run
to a verdict line.

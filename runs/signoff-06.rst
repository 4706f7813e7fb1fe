Whole sign-off of route-16: base revision signed off
====================================================

Run ``signoff-06``: ``signoff run signoff/snap_cycler.toml -j 8 --record`` in a clean work tree of commit
49dc19f, with the final views of ``route-16`` (the layout that ``make flow`` builds at that commit) and its
synthesized netlist copied into that tree's ``build/``. It took 53 minutes, 3,168 s of it in the timing audit
behind the clock, constraint and exception checks. Both modes, func and shift, were timed at SS, TT and FF on
extracted parasitics. The run wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock, placement, size, structure, grid, design, crossings, equiv, lvs, macros, electrical,
         parasitics, slack (36 of 36), corners, bench (16 of 16), coverage, rtl, routing, power, gatesim
         (24 of 24), ir, drc, mutants, exceptions, clocks, constrained, sdc, goals (4 of 4)
   N/A   rebuilt, frozen, antenna (the kit has no antenna rules), levels, faults, record
   SIGNOFF PASS snap_cycler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   figures: setup_slack_ns=0.026005 hold_slack_ns=0.007663 power_mw=196.86 cell_area_um2=10054
            synth_cells=46770 wire_length_um=1.077e+06 timed_endpoints=62816 bench_snapshot_cycles=9

Worst items
-----------

.. code-block:: text

   setup/func/SS      +26.0 ps  snap_ready to u_snap_packer.store_tail[0]$_DFFE_PP_/D
   setup/func/TT     +130.8 ps  snap_ready to clockgate$_1213_split_1/ENA
   hold/func/FF        +7.7 ps  oe_in[480] to u_oe_pass.west_stage[480]$_DFF_P_/D
   hold/func/TT       +16.1 ps  u_steer.head_valid$_DFFE_PP_/QN to u_drain.stage0_valid[0]$_DFF_P_/SI
   hold/func/SS       +26.4 ps  g_engine[12].u_engine.entry_address[29]$_DFFE_PP_/QN to ...entry_address[18]/SI
   port_skew/func/SS/clk      27.7 ps (at most 42.55), 0 of 1890 port registers over
   port_skew/func/SS/axi_clk   3.1 ps (at most 85.1)
   slew/func/TT               23.1 ps (at most 60)
   drop/VDD                   1.911 % (at most 2), 13.4 mV at output990 (199.152, 192.51)
   drop/VSS                   1.385 % (at most 2), 9.69 mV
   power                      196.9 mW, workload run test=workload,seed=1, func, TT
   mutants                    26 of 30 (all), 18 of 20 (control)

Against the last verdict
------------------------

``signoff-03`` (``route-05``) failed on a stale pending row, the port skew at SS (55.3 ps, 70 of 1,891 port
registers over) and two unbuffered ports. The pending row is gone, the ports are buffered by the ECO, and the
port registers lie within 27.7 ps of the mean at SS (clock tree record ``cts-02`` and run record
``trailer-10``).

The drop on ``VDD`` is the figure with least margin: 1.911% against 2%, with the worst point at an output
buffer near the north-east corner. The macros' power that it rests on comes from their typical views and the
specification's added figures, so it is an estimate.

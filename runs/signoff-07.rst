Whole sign-off of trailer-10: trailer revision open on its mutant bar
=====================================================================

Run ``signoff-07``: ``signoff run signoff/snap_cycler_trailer.toml -j 8 --record`` in a clean work tree of
commit d977926, with the final views of ``trailer-10`` (the layout that ``make flow REVISION=trailer`` builds
at commit 49dc19f), its synthesized netlist and, for the frozen check, the base's final DEF of ``route-16``
copied into that tree's ``build/``. It took 62 minutes, 3,716 s of it in the timing audit. Both modes were
timed at SS, TT and FF on extracted parasitics. The run added the trailer's figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock, placement, grid, size, structure, design, frozen (pins, pin order, outline), crossings,
         coverage, equiv, bench (16 of 16), parasitics, electrical, slack (36 of 36), corners, macros, lvs,
         rtl, routing, power, gatesim, ir, drc, exceptions, clocks, constrained, sdc, goals (5 of 5)
   OPEN  mutants      1 of 2 items passed
         all: 80 % (at least 85), 24 of 30 caught; control: 90 % (at least 70), 18 of 20 caught
   N/A   rebuilt, antenna, levels, faults, record
   SIGNOFF OPEN snap_cycler-trailer (not signed off): 28 passed; open: mutants;
         not applicable: antenna, rebuilt, levels, faults, record

   figures: setup_slack_ns=0.010548 hold_slack_ns=0.010391 power_mw=202.15 cell_area_um2=12076
            synth_cells=53395 wire_length_um=1.1826e+06 timed_endpoints=77392
            bench_snapshot_cycles=9 bench_trailer_snapshot_cycles=10 ingest_rate=1

Worst items
-----------

.. code-block:: text

   setup/func/SS      +10.5 ps  snap_ready to clockgate$_1283/ENA
   setup/func/FF     +183.6 ps  oe_in[357] to u_oe_pass.west_stage[357]$_DFF_P_/D
   hold/func/FF       +10.4 ps  u_steer.head_data[11]$_DFFE_PP_/QN to u_steer.head_data[15]$_DFFE_PP_/SI
   hold/func/SS       +19.2 ps  upd_data[84] to u_upd_port.spare_data[84]$_DFFE_PP_/D
   port_skew/func/SS/clk      21.3 ps (at most 42.55), 0 of 1976 port registers over
   port_skew/func/FF/clk      13.5 ps
   slew/func/TT               27.8 ps (at most 60)
   drop/VDD                   1.418 % (at most 2), 9.93 mV
   drop/VSS                   1.093 % (at most 2), 7.65 mV
   power                      202.2 mW, workload run test=workload,seed=1, func, TT
   goals                      bench_trailer_snapshot_cycles 10 (at most 10), bench_snapshot_cycles 9 (at most 9)

The open item
-------------

The mutant bar is the only item that the run leaves open, and it stands in ``signoff/pending``. Each survivor's
port logs were compared with the unmutated design's over all 12 bench runs: survivor 8 moves one trailer's
``last_sequence`` by an update accepted in the cycle the drain ends, which the specification bounds but does
not fix; survivor 29 starts a walk one cycle later, a latency that the specification does not state; survivors
11, 13, 15 and 25 change nothing at the ports. The Verification document lists each with its argument.

Against earlier trailer runs
----------------------------

``trailer-02`` missed setup at SS by 32.4 ps, and the workload run held ingest for 2 cycles until the bank
engine fix of commit 2a396d3. Here the bench, coverage, gate-level runs, power, drop and all five goals pass,
and setup and hold pass at every corner.

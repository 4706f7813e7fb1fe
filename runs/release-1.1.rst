Release 1.1: release runs and make signoff from a clean checkout
================================================================

Runs ``release-1.1-base`` and ``release-1.1-trailer`` are the release runs of release 1.1. Both ran inside
one ``make signoff RELEASE=1 THREADS=8`` from a fresh clone of commit 8ea33fc, with ``build/`` a link to an
empty cache folder and an empty ``HOME``. Before them, run ``signoff-10`` recorded the trailer revision's
figures (below), since a release run compares its figures with ``runs/signoff.csv`` and the trailer's rows still
held those of ``signoff-07`` on the 1.0 layout.

make signoff RELEASE=1
----------------------

It started at 05:49 and ended at 10:23 (4 h 34 min), with every step passed. It synthesized and laid out both
revisions (about 20 minutes together), ran the base's and then the trailer's whole sign-off under the release bars, and then the own checks
on both final layouts.

The layouts came out byte-identical to those of ``route-17`` and ``trailer-11``: the final DEFs have sha256
beginning 08602b89ce7a89aa and 1b99a1c0e139aac6, as in the earlier ``make signoff`` of commit 37fa2ac.

The clone was fast-forwarded once during the run, at 08:17, from 8ea33fc to commit 1646ac5, which changes only
``runs/signoff.csv`` (the trailer's rows written by ``signoff-10``) and ``runs/runs.csv``. The base's release run
had ended by then and compared its figures with the base's rows, which that commit leaves alone; the trailer's
release run had started at 08:09 and read the record at its end, in its ``record`` check. No RTL, bench,
constraint, flow or configuration file differs between the two commits.

.. code-block:: text

   pass  base layout
   pass  trailer layout
   pass  base sign-off
   pass  trailer sign-off
   pass  base xcheck-final
   pass  base scan-flush-final
   pass  base check-floorplan
   pass  base crossing
   pass  base vt-share-final
   pass  base check-clock-groups
   pass  trailer xcheck-final
   pass  trailer scan-flush-final
   pass  trailer check-floorplan
   pass  trailer crossing
   pass  trailer vt-share-final
   pass  trailer check-clock-groups
   pass  trailer macro-match

Trailer figures recorded, ``signoff-10``
----------------------------------------

``signoff run signoff/snap_cycler_trailer.toml -j 6 --record --only
bench,constrained,exceptions,placement,power,goals,routing,size,slack`` on ``trailer-11`` at commit 8ea33fc:
the nine checks whose figures the record holds. All nine passed and the run wrote 37 figures (SIGNOFF PARTIAL,
as any ``--only`` run). It took 8,678 s, nearly all of it the timing audit of the slow corner. A whole run with
``--record`` was not made for the trailer; the release run below is its whole run.

.. code-block:: text

   setup 0.021047 ns, hold 0.009961 ns, power 199.82 mW, cell area 12,131 um2, wire length 1.1448e+06 um
   synth_cells 53,032, timed_endpoints 77,566, exceptions 5, excepted_endpoints 8, max_delays_ns 0.425
   bench: ingest 27,055 of 27,055, snapshot_cycles 9, trailer_snapshot_cycles 10, drain_end_in 12, drain_end_out 14

Base revision, ``release-1.1-base``
-----------------------------------

.. code-block:: text

   PASS  lock design bench (16 of 16) coverage mutants gatesim (24 of 24) size equiv rtl structure crossings
         placement macros grid routing power ir drc lvs corners parasitics slack (36 of 36) clocks electrical
         sdc constrained exceptions goals (4 of 4) record (22 of 22)
   N/A   frozen antenna rebuilt levels faults
   SIGNOFF PASS snap_cycler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   setup/func/SS          +29.5 ps  snap_ready to clockgate$_1265_split_1/ENA
   hold/func/FF            +8.5 ps  upd_data[45] to u_upd_port.spare_data[45]$_DFFE_PP_/D
   port_skew/func/SS/clk  28.6 ps (at most 42.55), 0 of 1,891 port registers over; TT 25.0, FF 22.7
   drop/VDD               1.262 % (at most 2), 8.84 mV;  drop/VSS 1.098 %, 7.69 mV
   power                  196.4 mW (macros 162.2 mW), workload test=workload,seed=1, func, TT
   coverage               lines 97.3 % (947 of 973), branches 97.9 % (464 of 474)
   mutants                all 27 of 30, control 18 of 20 (default draw; survivors 10, 14, 23; 104, 105)
   goals                  ingest_rate 1, bench_snapshot_cycles 9, die area 49,900 um2
   record                 22 of 22 items passed: figures within 2 % of runs/signoff.csv (rows of signoff-08)

It took 6,985 s; the checks other than the four that wait for the timing audit had ended after 2,371 s.

Trailer revision, ``release-1.1-trailer``
-----------------------------------------

.. code-block:: text

   PASS  lock design bench (16 of 16) coverage mutants gatesim (24 of 24) size equiv rtl structure crossings
         frozen (pins, pin order, outline) placement macros grid routing power ir drc lvs corners parasitics
         slack (36 of 36) clocks electrical sdc constrained exceptions goals (5 of 5) record (39 of 39)
   N/A   antenna rebuilt levels faults
   SIGNOFF PASS snap_cycler-trailer: 30 passed; not applicable: antenna, rebuilt, levels, faults

   setup/func/SS          +21.0 ps  u_walk_datapath.g_lane[7].u_lane.record[27]$_DFF_P_/QN to
                                    u_snap_packer.held_quantity[18]$_DFF_P_/D
   hold/func/FF           +10.0 ps  u_walk_ctrl.next_phase[2]$_DFFE_PP_/QN to u_walk_ctrl.next_phase[1]$_DFFE_PP_/SI
   port_skew/func/SS/clk  22.2 ps (at most 42.55), 0 of 1,978 port registers over; TT 17.2, FF 15.0
   drop/VDD               1.494 % (at most 2), 10.5 mV;  drop/VSS 1.309 %, 9.16 mV
   power                  199.8 mW (macros 162.3 mW), workload test=workload,seed=1, func, TT
   coverage               lines 97.1 % (1,055 of 1,086), branches 97.5 % (511 of 524)
   mutants                all 26 of 30, control 18 of 20 (default draw; survivors 11, 13, 15, 24; 105, 106)
   goals                  ingest_rate 1, bench_snapshot_cycles 9, bench_trailer_snapshot_cycles 10, die area 49,900 um2
   record                 39 of 39 items passed: figures within 2 % of runs/signoff.csv (rows of signoff-10)

It took 7,978 s; the checks other than the four that wait for the timing audit had ended after 2,372 s.

Own checks
----------

The own checks of ``make signoff`` on the final layouts of the same run:

.. code-block:: text

   xcheck-final        base, trailer   XCHECK passed (RTL and final netlist)
   scan-flush-final    base, trailer   SCAN passed
   check-floorplan     base, trailer   PASS, 440 checks each
   crossing            base            skew of the means within 20.4 ps (FF) of 30
                       trailer         within 15.7 ps (SS) of 30
   vt-share-final      base, trailer   SLVT 18.5% of 62,265 and 19.4% of 73,395 cells (limit 35%)
   check-clock-groups  base, trailer   CLOCKS PASS; clk port registers within 25.7 and 19.8 ps of the mean at SS,
                                       macro clock pins within 17.0 ps of target (trailer)
   macro-match         trailer         25 macros and 2 supply pins, 0 differences

After ``make signoff``, ``make handoff`` and ``make handoff REVISION=trailer`` ran in the same clone (8 threads):
both hand-off sets were written, their views check passed, and the capture mode's worst hold at FF is +9.6 ps
(base) and +10.1 ps (trailer). ``make drop-note`` then wrote the note of what the trailer revision changes from
``release-1.1-base`` and ``release-1.1-trailer``, with the synthesis kept by module rebuilt in that clone
(identical cell reports to run ``synth-03``).

Earlier: make signoff RECORD=1 at commit 37fa2ac
------------------------------------------------

The first ``make signoff`` of release 1.1 (``RECORD=1``, a fresh clone of commit 37fa2ac) built the same two
layouts byte-identical and gave SIGNOFF PASS for the base in ``signoff-08`` (28 checks passed, figures
recorded, 6,508 s). It was stopped by hand after 3 h 9 min, 62 minutes into the trailer's whole sign-off
``signoff-09``; the 23 checks of ``signoff-09`` that had ended passed, and its
timing audit had not ended. The own checks were then run one by one on the same layouts and passed.

Mutation checks on the final testbench
--------------------------------------

The testbench of commit 8eedf39 holds every stretch of the final one; commit 4c94c93 later rewrote one wait of it through an existing task, with unchanged figures. ``signoff run
<revision>.toml --only mutants`` on it, with the RTL of commit 36e45f8:

.. code-block:: text

   base     default draw  all 27 of 30, control 18 of 20   survivors 10, 14, 23; 104, 105
   base     --seed 2      all 26 of 30, control 19 of 20   survivors 0, 2, 25, 29; 106
   trailer  default draw  all 26 of 30, control 18 of 20   survivors 11, 13, 15, 24; 105, 106
   trailer  --seed 2      all 26 of 30, control 19 of 20   survivors 0, 2, 28, 32; 109

The gate-level check with the testbench of commit 8eedf39 passed on both final layouts (``--only gatesim``: 24
of 24 items, 449 s base and 797 s trailer, with 4 threads), with ``drain_edges`` at about 40,600 cycles. The
release runs above draw the default mutants again on the same RTL and testbench and give the same rates.

Release 1.1: make signoff from a clean checkout
===============================================

``make signoff RECORD=1 THREADS=8`` ran in a fresh clone of commit 37fa2ac, with ``build/`` a link to an empty
cache folder. It synthesized and laid out both revisions, ran each revision's whole sign-off with ``--record``
one after the other, and then the own checks on both final layouts. It started at 01:43 and was stopped at 04:52 by hand, 3 h 9 min in, during the trailer's whole sign-off, so that the session could land; the layouts took 16 minutes together and the base's whole sign-off 108.

The layouts came out byte-identical to those of ``route-17`` and ``trailer-11``: the final DEFs have sha256
beginning 08602b89ce7a89aa and 1b99a1c0e139aac6.

.. code-block:: text

   pass  base layout
   pass  trailer layout
   pass  base sign-off
   (stopped during the trailer sign-off; the own checks did not run in it)

Base revision, ``signoff-08``
-----------------------------

.. code-block:: text

   PASS  lock placement size design structure grid equiv bench (16 of 16) coverage crossings lvs rtl macros
         parasitics electrical slack (36 of 36) corners routing power gatesim (24 of 24) ir drc mutants
         exceptions clocks constrained sdc goals (4 of 4)
   N/A   rebuilt, frozen, antenna, levels, faults, record (20 figures written to runs/signoff.csv)
   SIGNOFF PASS snap_cycler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS        +29.5 ps  snap_ready to clockgate$_1265_split_1/ENA
   hold/func/FF          +8.5 ps  upd_data[45] to u_upd_port.spare_data[45]$_DFFE_PP_/D
   port_skew/func/SS/clk 28.6 ps (at most 42.55), 0 of 1891 port registers over
   drop/VDD              1.262 % (at most 2), 8.84 mV;  drop/VSS 1.098 %, 7.69 mV
   power                 196.4 mW (macros 162.2 mW), workload test=workload,seed=1, func, TT
   coverage              lines 97.3 %, branches 97.9 %
   mutants               all 26 of 30, control 18 of 20 (default draw)
   goals                 ingest_rate 1, bench_snapshot_cycles 9, die area 49,900 um2

The run took 6,508 s. The timing audit of the slow corner, which checks every port's constraints one by one
in each mode, set its length: the checks other than ``exceptions``, ``clocks``, ``constrained`` and ``sdc``
were done after 2,002 s.

Trailer revision, ``signoff-09`` (stopped before its timing audit ended)
---------------------------------

The run ``signoff-09`` of the trailer revision was stopped after 62 minutes, while the timing audit of the
slow corner was in its second hundred ports of 1,886 in each mode (in the base that audit took 100 minutes).
Every check that had ended passed:

.. code-block:: text

   PASS  lock placement size grid design structure bench (16 of 16) coverage macros crossings frozen (pins,
         pin order, outline) equiv parasitics electrical slack (36 of 36) lvs corners rtl routing power ir drc
         mutants
   N/A   rebuilt, antenna
   not ended: gatesim (all 96 runs of its logs passed, the check's line was not printed), exceptions, clocks,
              constrained, sdc, goals, record

   drop/VDD   1.49 %, 10.5 mV;  drop/VSS 1.31 %, 9.16 mV   (ir/VDD.log, ir/VSS.log)
   power      about 199.8 mW: 149.0 mW from power/instances.tsv and 50.8 mW of added macro power
   mutants    all 26 of 30, control 18 of 20 (default draw)

A stopped run writes no report and no figures, so ``runs/signoff.csv`` keeps the trailer's figures of
``signoff-07`` (``trailer-10``), and the trailer revision is not signed off on ``trailer-11``. Sign-off's
timing of ``trailer-11`` alone (``--only slack,electrical``, see ``route-17``) gives setup +21.0 ps and hold
+10.0 ps.

Own checks
----------

The stopped run did not reach its own checks. They were run one by one on the same final layouts (the work
tree of main, whose final folders hold the same DEFs), all at commit 8eedf39 or earlier with unchanged scripts:

.. code-block:: text

   xcheck-final        base, trailer     XCHECK passed (upd_ready rose 260 cycles after the release)
   scan-flush-final    base, trailer     SCAN passed (16 chains, 1,040 and 1,266 shift edges)
   check-floorplan     base, trailer     PASS, 440 checks
   crossing            base, trailer     passed; means within 20.4 ps (base, FF) and 15.7 ps (trailer, SS) of 30
   vt-share-final      base, trailer     SLVT 18.5% of 62,265 and 19.4% of 73,395 (limit 35%)
   check-clock-groups  base, trailer     CLOCKS PASS (port registers within 25.7 and 19.8 ps at SS)
   macro-match         trailer           25 macros and 2 supply pins, 0 differences

Mutation checks on the final testbench
--------------------------------------

The testbench of commit 8eedf39 adds three stretches after the ``make signoff`` commit (see the Verification
document, Mutation check). ``signoff run <revision>.toml --only mutants`` on it, with the RTL of commit 36e45f8:

.. code-block:: text

   base     default draw  all 27 of 30, control 18 of 20   survivors 10, 14, 23; 104, 105
   base     --seed 2      all 26 of 30, control 19 of 20   survivors 0, 2, 25, 29; 106
   trailer  default draw  all 26 of 30, control 18 of 20   survivors 11, 13, 15, 24; 105, 106
   trailer  --seed 2      all 26 of 30, control 19 of 20   survivors 0, 2, 28, 32; 109

The gate-level check with that testbench passed on both final layouts (``--only gatesim``: 24 of 24 items,
449 s base and 797 s trailer, with 4 threads), with ``drain_edges`` at about 40,600 cycles.

Release runs
------------

Not run. They need the trailer's figures recorded by a whole run first, and each release run repeats the
timing audit. They are the next step, together with the trailer's whole sign-off with ``--record``.

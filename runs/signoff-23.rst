Whole sign-off of route-23 and trailer-20
=========================================

Runs ``signoff-23`` (base, layout ``route-23``) and ``signoff-24`` (trailer, layout ``trailer-20``) are the whole
sign-off of each revision with ``--record``: ``make signoff-revision REVISION=base RECORD=1 THREADS=8``, then the
same with ``REVISION=trailer``, one after the other in a clean clone of commit 17f0c0e. Before them ``make flow``
of both revisions in that clone found every stage up to date and left the DEFs with sha256 beginning
cf3789bae12581df and b57f2f8879cc1df3. Their figures are the ones in ``runs/signoff.csv`` (commits 2c7f9ee and
dd20337). Both verdicts are SIGNOFF OPEN: every check passed or had nothing to judge, and the goals that failed
are the ones listed in ``signoff/pending``.

A first attempt to give the base one run with both ``--record`` and ``--release`` was refused by the sign-off
command before any check ran ("CI and releases compare figures with the record; write it in a run of your own").
The release runs therefore come after the records, from a clean clone of commit dd20337 that holds both
(section Release bars).

Records
-------

.. code-block:: text

   signoff-23  SIGNOFF OPEN snap_cycler (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
               slack     setup/func/SS          0.019224 ns (at least 0), u_axi_regs.cfg_stride[4]$_DFFE_PP_/QN to u_walk_ctrl.pointer[3]$_DFFE_PP_/D
               slack     hold/func/FF           0.004751 ns (at least 0), g_engine[2].u_engine.entry_data[13]$_DFFE_PP_/QN to u_bank_g0_k2.u_macro/wd_in[13]
               clocks    port_skew/func/SS/clk  0.038225 ns (at most 0.04255), u_upd_port.spare_data[53]$_DFFE_PP_/CLK at 0.4594, mean 0.4212; 0 of 1891 port registers over
               ir        drop/VDD               1.3749 % (at most 2), 9.62 mV at u_oe_pass.east_stage[403]$_DFF_P_ (199.935, 8.37)
               ir        drop/VSS               1.0513 % (at most 2), 7.36 mV at macro_clock_buffer_16 (32.4, 190.08)
               power     total                  196.7 mW on the run test=workload,seed=1, mode func, corner TT
               mutants   all                    90 % (at least 85), 27 of 30 caught
               mutants   control                90 % (at least 70), 18 of 20 caught
               goals     ingest_rate            0.99989 (at least 1)            [open]
               goals     bench_snapshot_cycles  13 (at most 9)                  [open]
               N/A       record                 20 figures were written to runs/signoff.csv, not compared

   signoff-24  SIGNOFF OPEN snap_cycler-trailer (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
               slack     setup/func/SS          0.004741 ns (at least 0), snap_ready to clockgate$_1292/ENA
               slack     hold/func/FF           0.009843 ns (at least 0), upd_data[67] to u_upd_port.port_data[67]$_DFFE_PP_/D
               clocks    port_skew/func/SS/clk  0.024479 ns (at most 0.04255), u_snap_packer.out_data[151]$_DFFE_PP_/CLK at 0.3576, mean 0.3821; 0 of 1976 port registers over
               ir        drop/VDD               1.4013 % (at most 2), 9.81 mV at output1981 (199.665, 8.37)
               ir        drop/VSS               1.0979 % (at most 2), 7.68 mV at input975 (105.381, 198.18)
               power     total                  202.4 mW on the run test=workload,seed=1, mode func, corner TT
               mutants   all                    86.667 % (at least 85), 26 of 30 caught
               mutants   control                90 % (at least 70), 18 of 20 caught
               frozen    pins, pin_order, outline  0 changes
               goals     ingest_rate            0.99985 (at least 1)            [open]
               goals     bench_snapshot_cycles  9 (at most 9); bench_trailer_snapshot_cycles 10 (at most 10)

====================================  ======================  ======================
figure                                signoff-23 (route-23)   signoff-24 (trailer-20)
====================================  ======================  ======================
setup at SS / hold at FF              +19.2 ps / +4.8 ps      +4.7 ps / +9.8 ps
port registers from the mean, SS      38.2 ps                 24.5 ps
clock slew, worst                     53.2 ps                 34.5 ps
static drop VDD / VSS                 1.375% / 1.051%         1.401% / 1.098%
power, TT workload                    196.7 mW                202.4 mW
coverage, lines / branches            99.8% / 99.4%           99.6% / 98.9%
mutants, all / control                27 of 30 / 18 of 20     26 of 30 / 18 of 20
ingest, accepted of offered           27,046 of 27,049        27,193 of 27,197
full-book snapshot, longest           13 cycles               9 cycles (10 with trailer)
placed cells / cell area              66,227 / 10,591 um2     79,026 / 12,867 um2
timed endpoints                       64,008                  78,516
timing audit (clocks, sdc, ...)       3,756 s                 4,174 s
whole run                             about 63 minutes        about 70 minutes
====================================  ======================  ======================

Each whole run had the machine's cores to itself except for a continuous-integration run of commit 2c7f9ee that
ran beside the trailer's timing audit, and the hand-off and by-module synthesis runs beside the first minutes
of the base run. The figures equal those of the part runs ``signoff-19`` to ``signoff-22`` on the same layouts.

Hand-off sets and drop note
---------------------------

``make handoff`` built both hand-off sets from the final folders (``FLOW_FINAL`` given, so no layout stage ran),
with the drop reports taken from the folders of ``signoff-23`` and ``signoff-24``; the views check passed on both,
and ``make handoff-ir-bad`` failed on each of its seven bad inputs for both revisions, as it must. The hand-off
timing report is the flow's timer on the flow's own extraction, one corner a session:

.. code-block:: text

   base     func SS setup 5.4 ps, func FF hold 9.8 ps;  drop VDD 1.3749 %, VSS 1.0513 % (from signoff-23)
   trailer  func SS setup 9.5 ps, func FF hold 9.8 ps;  drop VDD 1.4013 %, VSS 1.0979 % (from signoff-24)

The base's hand-off report reads hold at FF 5 ps better than sign-off does (+9.8 against +4.8 ps) and setup at
SS 14 ps worse (+5.4 against +19.2 ps), because the two extract the wires apart. Sign-off's figures are the
measure; the hand-off report does not give them.

``make drop-note`` regenerated ``doc/trailer_changes.rst`` from the reports of ``signoff-23`` and ``signoff-24``
(copied to ``build/signoff/record/`` because the release runs empty the default folders) and the by-module
synthesis ``synth-04``; ``make drop-note-bad`` failed on its three bad inputs, as it must.

Release bars
------------

Runs ``signoff-25`` (base) and ``signoff-26`` (trailer) are the release bars: ``make signoff-revision
REVISION=base RELEASE=1 THREADS=8``, then the same with ``REVISION=trailer``, one after the other in a clean clone
of commit dd20337, which holds both records. Both fail, on the goals alone: the release bars admit no open item,
so the goals listed in ``signoff/pending`` fail them. Every other check passed, the ``record`` check among them,
which found every figure of the run within 2% of ``runs/signoff.csv``.

.. code-block:: text

   signoff-25  SIGNOFF FAIL snap_cycler (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
               FAIL  goals   2 of 4 items passed
                     fail ingest_rate: 0.99989 (at least 1)
                     fail bench_snapshot_cycles: 13 (at most 9)
               PASS  record  22 of 22 items passed
               PASS  clocks  16 of 16 items passed, 3207 s
   signoff-26  SIGNOFF FAIL snap_cycler-trailer (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults
               FAIL  goals   4 of 5 items passed
                     fail ingest_rate: 0.99985 (at least 1)
               PASS  record  39 of 39 items passed
               PASS  clocks  16 of 16 items passed, 4007 s

The base run took about 54 minutes and the trailer's about 67, with the machine to themselves but for a
continuous-integration run of commit 659acf6 beside the trailer's timing audit. Their slack, drop, power,
coverage and mutant figures equal those of ``signoff-23`` and ``signoff-24``. Release 1.2 is not recorded: it
needs both revisions to pass these bars, and the goals that fail them need a deeper pending queue in the bank
engines (README, Open items).

Sign-off of the base layers of release 1.2
==========================================

Run ``signoff-11`` is the base revision's whole sign-off with ``--record`` on layout ``route-18``
(``make signoff-revision REVISION=base RECORD=1 THREADS=8``, work tree of commit 8d34c29; the commits made
while it ran changed only tools notes, run records and pictures). Run ``signoff-12`` gave the trailer's layout
``trailer-12`` every check but the four that wait for the timing audit of every port at the slow corner
(clocks, sdc, constrained and exceptions), with ``--only`` and 8 threads in a clean clone of commit 2dec733,
out folder ``t12_checks``. A whole trailer run with ``--record`` was not made in this session, because each
whole run lasts over two hours and only one runs at a time.

signoff-11
----------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 661 s
   PASS  clocks       16 of 16 items passed, 8993 s
   PASS  ir           2 of 2 items passed, 2526 s
   PASS  mutants      2 of 2 items passed, 2572 s
   N/A   frozen       the configuration freezes nothing
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS snap_cycler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS         0.03202 ns   u_axi_regs.cfg_stride[4]$_DFFE_PP_/QN to u_walk_ctrl.pointer[4]$_DFFE_PP_/D
   hold/func/FF          0.010056 ns  u_walk_ctrl.next_phase[0]$_DFFE_PP_/QN to u_walk_ctrl.current_instrument[4]$_DFFE_PP_/SI
   port_skew/func/SS/clk 0.020687 ns (at most 0.04255), u_oe_pass.west_stage[457]$_DFF_P_/CLK at 0.5193, mean 0.4986
   drop/VDD              1.4813 % (at most 2), 10.4 mV at output1775 (199.098, 6.21)
   drop/VSS              1.1559 % (at most 2), 8.09 mV at clkbuf_7_61_0_clk (199.557, 5.94)
   total                 196.6 mW on the run test=workload,seed=1, mode func, corner TT

==============================  =====================  =====================
figure                          release-1.1-base       signoff-11
==============================  =====================  =====================
layout                          route-17               route-18
setup at SS                     +29.5 ps               +32.0 ps
hold at FF                      +8.5 ps                +10.1 ps
port registers, SS / TT / FF    28.6 / 25.0 / 22.7 ps  20.7 / 18.5 / 17.0 ps
static drop VDD / VSS           1.262% / 1.098%        1.481% / 1.156%
power, TT workload              196.4 mW               196.6 mW
coverage, lines / branches      97.3% / 97.9%          97.3% / 97.9%
mutants, all / control          27 of 30 / 18 of 20    27 of 30 / 18 of 20
placed cells                    62,265                 64,861
run time                        6,985 s                8,993 s
==============================  =====================  =====================

The drop on ``VDD`` rose by 0.22 points, 10.4 mV against 8.84 mV, and its worst point is an output buffer
near the south edge at x = 199 um. The spare cells are tied off and do not switch; the cause of the rise was
not traced. The run took two hours and a half because the layout work and a continuous-integration run shared the
machine with its timing audit.

The own checks of ``make signoff`` on ``route-18`` (``make -k xcheck-final scan-flush-final crossing
vt-share-final check-clock-groups REVISION=base THREADS=8``) all passed: the four-state reset check on the RTL
and the netlist, the scan flush through the sixteen chains, the crossing balance (skew of the means 0.2 and
-2.1 ps at SS, -10.3 and 8.2 ps at FF), the SLVT share (16.7% of 64,861 cells) and the clock groups (port
registers within 19.4 ps of the mean at SS, macro clock pins within 25.3 ps of their targets).

signoff-12
----------

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 491 s
   PASS  slack        36 of 36 items passed, 807 s
   PASS  gatesim      24 of 24 items passed, 2134 s
   PASS  mutants      2 of 2 items passed, 2556 s
   PASS  ir           2 of 2 items passed, 2759 s
   SIGNOFF PARTIAL snap_cycler-trailer (not signed off): 24 passed; not applicable: antenna; not run: clocks,
   sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

   setup/func/SS  0.024052 ns  u_delta_queue.write_position[0]$_DFFE_PP_/QN to u_queue_m4.u_macro/ren_in
   hold/func/FF   0.007943 ns  upd_data[79] to u_upd_port.spare_data[79]$_DFFE_PP_/D
   drop/VDD       1.3506 % (at most 2), 9.45 mV at clkbuf_leaf_272_clk (199.908, 9.99)
   drop/VSS       1.2231 % (at most 2), 8.56 mV at _062197_ (199.206, 192.78)
   total          199 mW on the run test=workload,seed=1, mode func, corner TT

==============================  =====================  =====================
figure                          release-1.1-trailer    signoff-12
==============================  =====================  =====================
layout                          trailer-11             trailer-12
setup at SS                     +21.0 ps               +24.1 ps
hold at FF                      +10.0 ps               +7.9 ps
port registers, SS              22.2 ps (sign-off)     24.1 ps (own check)
static drop VDD / VSS           1.494% / 1.309%        1.351% / 1.223%
power, TT workload              199.8 mW               199.0 mW
coverage, lines / branches      97.1% / 97.5%          97.1% / 97.5%
mutants, all / control          26 of 30 / 18 of 20    26 of 30 / 18 of 20
placed cells                    73,395                 72,794
==============================  =====================  =====================

The checks that were not run are the four that wait for the per-port timing audit, the goals (which need the
figures of a whole run) and the record. The own checks on ``trailer-12`` (``make -k xcheck-final
scan-flush-final crossing vt-share-final REVISION=trailer THREADS=8`` and ``make macro-match``) passed: the
four-state reset check on the RTL and the netlist, the scan flush, the crossing balance (-7.7 and 9.7 ps at SS,
-27.9 and 28.6 ps at FF, within 30 ps), the SLVT share (17.2% of 72,794 cells) and the macro match (25 macros
and 2 supply pins, no difference). The clock groups passed in the layout run (24.1 ps at SS).

Continuous integration (``.ci/run`` with an empty home folder) passed on a clean clone of commit 75d880b.

signoff-13: trailer, whole run with --record
--------------------------------------------

``make signoff-revision REVISION=trailer RECORD=1 THREADS=8`` on ``trailer-12``, from a clean clone of commit
``cdee288``, gave SIGNOFF PASS in 9,342 s: 29 checks passed, antenna, rebuilt, levels and faults not applicable,
and the record written to ``runs/signoff.csv`` (37 figures), which replaces the rows of ``signoff-10``. The four
checks that ``signoff-12`` left out all passed.

::

    PASS  exceptions   3 of 3 items passed, 9337 s
    PASS  clocks       16 of 16 items passed, 9339 s
    PASS  constrained  19 of 19 items passed, 9339 s
    PASS  sdc          23 of 23 items passed, 9342 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS snap_cycler-trailer: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures equal those of ``signoff-12`` (setup +24.1 ps, hold +7.9 ps, VDD 1.351%, 199.0 mW, mutants 26 of 30
and 18 of 20). Sign-off's port registers lie within 27.3 ps of the mean ``clk`` arrival at SS, 24.5 ps at TT
and 22.2 ps at FF, of 42.55 ps. Both revisions' base layers of release 1.2 are now signed off with
``--record``: ``route-18`` in ``signoff-11`` and ``trailer-12`` in ``signoff-13``.

Drain choice and rail-end straps: route-27, trailer-22 and their whole sign-off
===============================================================================

Hang in the trailer revision
----------------------------

The drain chose its next slot in the order "one about to overflow, a full one, the current one, then the
lowest". A frozen or walking slot with eight entries, no spill entry and an update of its instrument at the port
counted as about to overflow. Since the rewalk hold of commit 5be7b61 keeps such an update at the port for the
whole of a rewalk's wait, the rewalk's slot stayed first in the choice for that long. The drain cannot pop a
slot that is not draining, so it popped nothing, and a draining slot of another instrument stayed where it was.

In the trailer revision that wait can be the rewalk's own: its reads need a credit, which the output holds until
the trailer of the snapshot before has gone, and that trailer waits for the starved drain. Under one update a
cycle of two instruments of group 2 (98 and 102) on the distinct words of one bank, ingest and the stream then
stopped for good. The base revision has no credit wait, so its hold ended with the rewalk's reads.

The bench test ``rewalk_drain`` (commit 72776b7) gives that input in 16 rounds: the schedule of 98 and 102 with
full books, the stream always ready, and from 0 to 15 cycles after the header of 98 200 updates at one a cycle
on the words of bank position 3, each of 98 or 102 in one fixed order. A round in which ingest is held and no
beat is offered for 400 cycles is a hang. On the drain of commit dde5d9e the trailer revision hangs in 10 of the
16 rounds, each after 184 of the 200 updates, and the base passes:

.. code-block:: text

   ERROR cycle 43371: rewalk drain: round 2 hangs, ingest held and no beat offered for 400 cycles after 184 of 200 updates
   ERROR cycle 44717: rewalk drain: round 3 hangs, ingest held and no beat offered for 400 cycles after 184 of 200 updates

Repair
------

Commit 60a2cdf: the drain serves a full draining slot, then the slot it serves, then the lowest-numbered
draining slot, and takes a slot whose overflow is about to happen only when no slot is draining
(``rtl/drain.sv``). An overflowing slot then pops from the cycle after the overflow when no other slot drains,
as before, and otherwise counts as a full slot from that cycle, so it comes ahead of the slot being served one
cycle later than before. The Microarchitecture document gives the order (Drain) and the design review table
(S1). The bounds of the interface specification stand: a drain of another instrument that comes first still
adds its own length (Drain range), and the rewalk hold's derivation already counted the other slots' drains as
served (Rewalk hold).

With the repair ``rewalk_drain`` passes in both revisions with 72 rewalks, none aborted, and ingest held for at
most 27 cycles; all 24 bench runs pass in the simulator that sign-off uses:

.. code-block:: text

   rewalk drain: 16 rounds, 0 hung, 72 rewalks, 0 aborted, longest hold 27 cycles

Static drop beside the macros
-----------------------------

``signoff-28`` failed the trailer's static drop on ``VDD`` (2.046% at a clock leaf buffer at 199.6, 193.6 um),
where a row piece begins at the east edge of a north-tier bank and its rail first meets a ``VDD`` strap of M5
4.6 um further east. The core's M5 straps stop at the macros' 2 um keep-out and then keep their 5.4 um pitch,
so a rail that ends beside a macro is fed from one side only, up to 5 um away. The base's worst drop sat at the
same column, and the ten worst ``VDD`` voltages of ``signoff-28`` all lay on such row ends beside the two
east-most banks of a tier.

The grid step now builds the grid of ``flow/pdn.tcl`` again with the router's rail-end option (a hook named in
``tools/README.rst``), which adds a short M5 strap pair, with via stacks to every rail it crosses and to M6,
wherever a rail runs on over half a pitch (2.7 um) past its last strap. On the floorplan of both revisions that
is nine pairs, 0.5 to 0.9 um inside the row ends: beside the east edges of ``u_bank_g0_k0``, ``u_bank_g2_k0``,
``u_bank_g0_k3`` and ``u_bank_g2_k3``, the west edges of ``u_bank_g1_k0``, ``u_bank_g3_k0``, ``u_bank_g1_k1``
and ``u_bank_g3_k1``, and the east edge of the sequence memory's register file. Elsewhere a core strap already
lies within 2.7 um of the row end. The grid gains 18 M5 straps, 2,663 via stacks to the rails and 134 vias to
M6; nothing else in it changes.

Sign-off's static drop with the workload's currents, before and after:

=============================  ======================  ======================  ======================  ======================
figure                         ``signoff-27``          ``signoff-29``          ``signoff-28``          ``signoff-30``
=============================  ======================  ======================  ======================  ======================
layout                         ``route-26``            ``route-27``            ``trailer-21``          ``trailer-22``
``VDD``                        1.403% (9.82 mV)        1.136% (7.95 mV)        2.046% (14.3 mV)        1.106% (7.74 mV)
``VSS``                        1.042% (7.29 mV)        0.816% (5.71 mV)        1.401% (9.80 mV)        0.993% (6.95 mV)
=============================  ======================  ======================  ======================  ======================

The worst points now lie in the channels' clock leaf buffers on the south edge (205.5, 8.4 um in the base,
212.1, 10.0 um in the trailer) and at a register file's clock buffer, inside the regular grid, and no longer on
a row end. The drop no longer stands in ``signoff/pending``.

Layouts
-------

``make flow`` laid both revisions out again with the flow of ``route-26`` and ``trailer-21`` and the new grid
step, 8 threads. The flow's own figures after the timing ECO:

==========================================  ======================  ======================
figure                                      ``route-27`` (base)     ``trailer-22``
==========================================  ======================  ======================
setup, flow timer at SS                     +20.0 ps                +1.4 ps
hold, flow timer at FF                      +10.5 ps                +10.2 ps
router DRC markers                          0                       0
port registers from the mean (SS)           33.7 ps                 29.7 ps
macro clock pins from their targets         30.1 ps at worst        22.9 ps at worst
instances without fillers                   73,006                  84,784
DEF sha256 prefix                           8dde52acb03ba4cb        67f495b2b14f00a2
==========================================  ======================  ======================

One bank clock of the base, ``u_bank_g3_k2``, lies 30.1 ps from its target (427.5 against 397.4 ps at SS), over
the flow's own bound of 30 ps, so the clock group check failed the first ``make flow`` of the base. The bank's
read paths and input hold are timed by sign-off like every other path, and the other 33 macro clocks are within
the bound. A new tree would lay out both revisions again, so the miss is listed in ``signoff/pending`` under
``clock_groups/base/macro/banks``, and the flow then passes. Before the whole runs, sign-off's slack, electrical
and drop checks alone (``--only slack,electrical`` and ``--only ir``) passed on both layouts: setup +27.1 ps
and hold +4.5 ps for the base, +8.6 ps and +8.3 ps for the trailer, and the drop figures below.

Sign-off
--------

Runs ``signoff-29`` (base, layout ``route-27``) and ``signoff-30`` (trailer, layout ``trailer-22``) are the
whole sign-off of each revision with ``--record``: ``make signoff-revision REVISION=base RECORD=1 THREADS=8``,
then the same with ``REVISION=trailer``, one after the other in a clean clone of commit 0373909. Before each,
``make flow`` in that clone rebuilt the DEFs above bit for bit. Their figures are the ones in
``runs/signoff.csv``. The base took 55 minutes and the trailer 63.

.. code-block:: text

   signoff-29  SIGNOFF OPEN snap_cycler (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
               slack     setup/func/SS          0.027148 ns (at least 0), snap_ready to clockgate$_1180/ENA
               slack     hold/func/SS           0.004458 ns (at least 0), scan_in[12] to u_oe_pass.east_stage[434]$_DFF_P_/SI
               slack     hold/func/FF           0.007351 ns (at least 0), oe_in[416] to u_oe_pass.west_stage[416]$_DFF_P_/D
               clocks    port_skew/func/SS/clk  0.038027 ns (at most 0.04255), u_oe_pass.west_stage[409]$_DFF_P_/CLK at 0.4997, mean 0.4616; 0 of 1892 port registers over
               ir        drop/VDD               1.1357 % (at most 2), 7.95 mV at clkbuf_leaf_136_clk (205.47, 8.37)
               ir        drop/VSS               0.816 % (at most 2), 5.71 mV at output1561 (216.513, 193.86)
               power     total                  197.7 mW on the run test=workload,seed=1, mode func, corner TT
               coverage  lines / branches       99.789 % / 99.379 % (at least 90)
               mutants   all / control          27 of 30 / 18 of 20 caught (at least 85 % / 70 %)
               goals     ingest_rate            0.99989 (at least 1)            [open]
               goals     bench_snapshot_cycles  13 (at most 9)                  [open]

.. code-block:: text

   signoff-30  SIGNOFF OPEN snap_cycler-trailer (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
               slack     setup/func/SS          0.008626 ns (at least 0), u_delta_queue.write_position[4]$_DFFE_PP_/QN to u_queue_m2.u_macro/ren_in
               slack     hold/func/FF           0.00827 ns (at least 0), u_oe_pass.east_stage[348]$_DFF_P_/QN to g_engine[15].u_engine.entry_data[41]$_DFFE_PP_/SI
               clocks    port_skew/func/SS/clk  0.030669 ns (at most 0.04255), u_oe_pass.west_stage[446]$_DFF_P_/CLK at 0.4386, mean 0.408; 0 of 1979 port registers over
               ir        drop/VDD               1.106 % (at most 2), 7.74 mV at clkbuf_leaf_363_clk (212.112, 9.99)
               ir        drop/VSS               0.99314 % (at most 2), 6.95 mV at macro_clock_buffer_28 (237.87, 96.12)
               power     total                  202.1 mW on the run test=workload,seed=1, mode func, corner TT
               coverage  lines / branches       99.811 % / 99.25 % (at least 90)
               mutants   all / control          26 of 30 / 18 of 20 caught (at least 85 % / 70 %)
               frozen    pins, pin_order, outline  0 changes
               goals     ingest_rate            0.99985 (at least 1)            [open]

The workload offers no update that meets a held overflow, so its goals read as on the previous layouts: 27,046 of
27,049 updates in the base revision and full books up to 13 cycles, and 27,193 of 27,197 in the trailer
revision. They stay listed in ``signoff/pending``, and with them neither revision gives SIGNOFF PASS.

==========================================  ================  ================  ================  ================
figure                                      ``signoff-27``    ``signoff-29``    ``signoff-28``    ``signoff-30``
==========================================  ================  ================  ================  ================
layout                                      ``route-26``      ``route-27``      ``trailer-21``    ``trailer-22``
verdict                                     OPEN              OPEN              FAIL (ir)         OPEN
setup at SS                                 +3.3 ps           +27.1 ps          +45.0 ps          +8.6 ps
hold, worst corner                          +8.8 ps (FF)      +4.5 ps (SS)      +10.1 ps (FF)     +8.3 ps (FF)
port registers from the mean, SS            33.3 ps           38.0 ps           28.8 ps           30.7 ps
static drop, VDD / VSS                      1.403 / 1.042 %   1.136 / 0.816 %   2.046 / 1.401 %   1.106 / 0.993 %
power in the workload, TT                   196.9 mW          197.7 mW          202.1 mW          202.1 mW
coverage, lines / branches                  99.8 / 99.4 %     99.8 / 99.4 %     99.6 / 98.9 %     99.8 / 99.3 %
mutants caught, all / control               27 / 18           27 / 18           26 / 18           26 / 18
==========================================  ================  ================  ================  ================

Among the trailer's uncovered branches is one of the drain's choice: no run of its bench makes a slot other than
slot 0 the lowest full draining slot (``rtl/drain.sv`` line 157, the else arm of ``full[0] ?``), which the base's
bench does. Coverage stays above its limit of 90%.

Own checks
----------

On both new layouts ``make`` ran ``xcheck-final``, ``scan-flush-final``, ``check-floorplan``, ``crossing`` and
``vt-share-final``, and ``macro-match`` once; the flow ran ``check-clock-groups``. All passed, with the trailer's
starting utilization (58.3% against 57%) and the base's bank clock listed.

.. code-block:: text

   chains: 16, 13110 flops, lengths 131 to 866                                  (base)
   chains: 16, 16501 flops, lengths 131 to 1092                                 (trailer)
   CROSSING axi_clk>clk fast: skew of the means 9.4 ps, within 30.0 ps          (base, worst of four)
   CROSSING clk>axi_clk fast: skew of the means -18.4 ps, within 30.0 ps        (trailer, worst of four)
   vt_share: 67257 cells  SLVT 12780  LVT 11795  RVT 42682  SLVT 19.0% (limit 35%)
   vt_share: 79035 cells  SLVT 14513  LVT 11623  RVT 52899  SLVT 18.4% (limit 35%)
   MATCH macros: 25 in the start layout, 0 differences
   CLOCKS LISTED macro clock u_bank_g3_k2.u_macro/clk at 427.5 ps, target 397.4 ps, pending as clock_groups/base/macro/banks
   CLOCKS macro clock pins: 34, worst 22.9 ps from target, tolerance 30.0       (trailer)

Hand-off and drop note
----------------------

``make handoff`` built both sets, each with the drop report of its run (base 1.1357% on ``VDD`` and 0.816% on
``VSS``, trailer 1.106% and 0.99314%), and ``make handoff-ir-bad`` failed on its seven bad inputs. The flow's own
timer in the hand-off sessions reads the base at +20.0 ps setup (SS) and +10.0 ps hold (FF), +10.6 ps at SS, and
the trailer at +1.4 ps and +10.2 ps, against sign-off's +27.1 and +4.5 ps (SS) and +8.6 and +8.3 ps. The flow's
timer is therefore no stand-in for sign-off on these layouts, in either direction. The capture mode keeps over
3.4 ns of setup and the functional mode's hold in both. ``doc/trailer_changes.rst`` was written again by
``make drop-note`` from ``signoff-29``, ``signoff-30`` and the synthesis kept by module ``synth-06`` (8
threads), and ``make drop-note-bad`` failed on its three bad inputs.

Not run
-------

The release bars (``--release``) were not run on these layouts. They fail on the listed goals, as they did on
``signoff-25`` and ``signoff-26``, so release 1.2 is not recorded. The bench with ``rewalk_drain`` ran only in the
simulator that sign-off uses, as the bench always has.

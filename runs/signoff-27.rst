Rewalk hold repair: route-26, trailer-21 and their whole sign-off
=================================================================

Defect
------

The walker's earlier repair (commit 9dc83f6) held ingest for a rewalk's overflowing update only in a cycle in
which the walker read one of the rewalk's blocks, and aborted the rewalk in every other cycle. A rewalk's header
is issued before the check that lets its first read follow, so a rewalk whose first read waits for its group's
bank engines was aborted by the ninth update of its instrument in any of those waiting cycles. Under one update a
cycle on the eight words of one bank of a single instrument, the first read of every rewalk waited about eleven
cycles for the nine drained deltas of the aborted walk, the ninth update came in that wait, and its drain put
nine more deltas into the same bank, so no rewalk completed.

The bench test ``rewalk_stream`` (instrument 11 alone with a full book, ``snap_ready`` high throughout, one update
a cycle on the eight words of one bank in turn) shows it. On the RTL of commit cf7b287:

.. code-block:: text

   rewalk stream: bank 1, 2928 updates, 168 headers, 162 abort beats
   rewalk stream: 82 rewalks, 81 aborted, longest hold 8 cycles
   ERROR cycle 24272: rewalk stream: 81 of 82 rewalks of 11 aborted while the stream accepts

The trailer revision gave the same counts (error at cycle 23003).

Repair
------

Commit 5be7b61: the steer holds the update in every cycle from the rewalk header's own cycle through the last
read, unless the stream stalled in the cycle before (``rtl/steer.sv``, with the header's slot from
``rtl/walk_ctrl.sv``). The header's cycle counts because the interface specification counts a walk's header as
issued from the walk's start. The walker's read strobe to the steer is gone. The hold is no longer bounded by
the eight reads, so its bound is derived from the pipeline in the Microarchitecture document (Rewalk hold) and
stated in the interface specification (Overflow): at most 66 cycles, 14 where no bank has two words in flight,
and in the trailer revision also up to the eleventh cycle after the trailer of the snapshot before the rewalk
(28 cycles where no bank has two words in flight). The checker's bounds follow them.

With the repair, ``rewalk_stream`` gives 75 rewalks, none aborted, and a longest hold of 11 cycles in both
revisions; ``rewalk_hold`` gives 9 cycles (14 in the trailer revision). All 24 bench runs pass in the simulator
that sign-off uses.

The header's cycle needed a test of its own, since no other run puts the ninth update there: with the stream
accepting, a rewalk is frozen at most one cycle ahead of its header. ``rewalk_header`` stalls the stream before
the walk ahead of each rewalk, so that the rewalk is frozen well ahead of its header, and sweeps nine updates
across the header in 99 rounds. A probe of the steer counted the ninth update in the header's cycle in 9 rounds
in each revision. It fails on the RTL of commit cf7b287 (45 of 99 rewalks aborted) and on a copy of commit
5be7b61 whose steer holds only after the header's cycle (9 of 99), and passes on commit 5be7b61.

Layouts
-------

``make flow`` laid both revisions out again with the flow of ``route-23`` and ``trailer-20``, 8 threads, about
15 minutes each. The flow's own figures after the timing ECO:

==========================================  ======================  ======================
figure                                      ``route-26`` (base)     ``trailer-21``
==========================================  ======================  ======================
setup, flow timer at SS                     +3.6 ps                 +36.5 ps
hold, flow timer at FF                      +10.1 ps                +10.7 ps
router DRC markers                          0                       0
port registers from the mean (SS)           30.8 ps                 28.2 ps
macro clock pins from their targets         29.0 ps at worst        18.5 ps at worst
DEF sha256 prefix                           7426708db4d530b2        b5ab348c49d10426
==========================================  ======================  ======================

The base's bank clocks now lie within the flow's own bound of 30 ps, so their pending row was removed
(commit afd038b). A sign-off of slack and electrical checks alone (``--only slack,electrical``) on both layouts
before the whole runs read setup +3.3 ps and hold +8.8 ps for the base, +45.0 ps and +10.1 ps for the trailer.

Sign-off
--------

Runs ``signoff-27`` (base, layout ``route-26``) and ``signoff-28`` (trailer, layout ``trailer-21``) are the
whole sign-off of each revision with ``--record``: ``make signoff-revision REVISION=base RECORD=1 THREADS=8``,
then the same with ``REVISION=trailer``, one after the other in a clean clone of commit 0f18a30. Before each,
``make flow`` in that clone found every stage up to date and left the DEFs above. Their figures are the ones in
``runs/signoff.csv``.

A first whole run of the base at commit afd038b, before ``rewalk_header`` was written, was stopped after about
45 minutes so that the record would hold the final bench. Every check that it had finished had passed (lock,
design, bench, coverage, mutants, slack, electrical, power, routing, drc, ir and gatesim among them). It wrote
no record.

.. code-block:: text

   signoff-27  SIGNOFF OPEN snap_cycler (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
               slack     setup/func/SS          0.003328 ns (at least 0), snap_ready to clockgate$_1162/ENA
               slack     hold/func/FF           0.008768 ns (at least 0), oe_in[405] to u_oe_pass.west_stage[405]$_DFF_P_/D
               clocks    port_skew/func/SS/clk  0.033287 ns (at most 0.04255), u_upd_port.upd_ready$_DFF_P_/CLK at 0.4878, mean 0.4545; 0 of 1892 port registers over
               ir        drop/VDD               1.4026 % (at most 2), 9.82 mV at macro_clock_buffer_3 (199.179, 198.45)
               ir        drop/VSS               1.0417 % (at most 2), 7.29 mV at u_oe_pass.west_stage[229]$_DFF_P_ (199.692, 10.8)
               power     total                  196.9 mW on the run test=workload,seed=1, mode func, corner TT
               coverage  lines / branches       99.789 % / 99.379 % (at least 90)
               mutants   all / control          27 of 30 / 18 of 20 caught (at least 85 % / 70 %)
               goals     ingest_rate            0.99989 (at least 1)            [open]
               goals     bench_snapshot_cycles  13 (at most 9)                  [open]

.. code-block:: text

   signoff-28  SIGNOFF FAIL snap_cycler-trailer (not signed off): 27 passed; failed: ir; open: goals; not applicable: antenna, rebuilt, levels, faults, record
               slack     setup/func/SS          0.044986 ns (at least 0), u_drain.stage0_address[2]$_DFFE_PP_/QN to g_engine[2].u_engine.count[2]$_DFF_P_/D
               slack     hold/func/FF           0.010113 ns (at least 0), u_oe_pass.east_stage[396]$_DFF_P_/QN to u_oe_pass.east_stage[391]$_DFF_P_/SI
               clocks    port_skew/func/SS/clk  0.028755 ns (at most 0.04255), u_snap_packer.abort_sent$_SDFF_PP0_/CLK at 0.4808, mean 0.452; 0 of 1976 port registers over
               ir        drop/VDD               2.0457 % (at most 2), 14.3 mV at clkbuf_leaf_379_clk (199.584, 193.59)   [fail]
               ir        drop/VSS               1.4007 % (at most 2), 9.8 mV at clkbuf_leaf_379_clk (199.584, 193.86)
               power     total                  202.1 mW on the run test=workload,seed=1, mode func, corner TT
               coverage  lines / branches       99.623 % / 98.874 % (at least 90)
               mutants   all / control          26 of 30 / 18 of 20 caught (at least 85 % / 70 %)
               frozen    pins, pin_order, outline  0 changes
               goals     ingest_rate            0.99985 (at least 1)            [open]

The workload offers no update that overflows a rewalk, so its goals read as on the previous layouts: 27,046 of
27,049 updates in the base revision (3 held cycles, seeds 2 and 3) and full books up to 13 cycles (seeds 3, 6
and 7), and 27,193 of 27,197 in the trailer revision (4 held cycles). They stay listed in ``signoff/pending``.

==========================================  ================  ================  ================  ================
figure                                      ``signoff-23``    ``signoff-27``    ``signoff-24``    ``signoff-28``
==========================================  ================  ================  ================  ================
layout                                      ``route-23``      ``route-26``      ``trailer-20``    ``trailer-21``
setup at SS                                 +19.2 ps          +3.3 ps           +4.7 ps           +45.0 ps
hold at FF                                  +4.8 ps           +8.8 ps           +9.8 ps           +10.1 ps
port registers from the mean, SS            38.2 ps           33.3 ps           24.5 ps           28.8 ps
static drop, VDD / VSS                      1.375 / 1.051 %   1.403 / 1.042 %   1.401 / 1.098 %   2.046 / 1.401 %
power in the workload, TT                   196.7 mW          196.9 mW          202.4 mW          202.1 mW
coverage, lines / branches                  99.8 / 99.4 %     99.8 / 99.4 %     99.6 / 98.9 %     99.6 / 98.9 %
mutants caught, all / control               27 / 18           27 / 18           26 / 18           26 / 18
==========================================  ================  ================  ================  ================

Own checks
----------

On both new layouts ``make`` ran ``xcheck-final``, ``scan-flush-final``, ``check-floorplan``, ``crossing`` and
``vt-share-final``, and ``macro-match`` once; the flow ran ``check-clock-groups``. All passed, with the trailer's
starting utilization listed as before (58.4% against 57%).

.. code-block:: text

   chains: 16, 13110 flops, lengths 131 to 866                                  (base)
   chains: 16, 16501 flops, lengths 131 to 1092                                 (trailer)
   CROSSING clk>axi_clk fast: skew of the means -15.8 ps, within 30.0 ps        (base, worst of four)
   CROSSING axi_clk>clk fast: skew of the means 24.4 ps, within 30.0 ps         (trailer, worst of four)
   vt_share: 66899 cells  SLVT 11474  LVT 11240  RVT 44185  SLVT 17.2% (limit 35%)
   vt_share: 77417 cells  SLVT 13965  LVT 14251  RVT 49201  SLVT 18.0% (limit 35%)
   MATCH macros: 25 in the start layout, 0 differences
   CLOCKS macro clock pins: 34, worst 29.0 ps from target, tolerance 30.0       (base)

Trailer static drop
-------------------

``signoff-28`` fails the static drop on ``VDD``: 2.0457% (14.3 mV) against 2%, at ``clkbuf_leaf_379_clk``
(199.584, 193.59). Sign-off's voltages along that row piece show the cause. The piece begins at 198.94 um, at
the east edge of a north-tier bank, and its M2 rail first meets a ``VDD`` strap of M5 near 204 um, because the
core's M5 straps stop 2 um from every macro and then keep their 5.4 um pitch. The rail's west end, 5 um of bare
rail, holds a clock leaf buffer, four hold buffers and pass-through flip-flops:

.. code-block:: text

   instance                               x (um)    VDD (V)
   hold35694                              199.125   0.685705
   clkbuf_leaf_379_clk                    199.584   0.685680
   hold35183                              200.421   0.686789
   u_oe_pass.west_stage[535]$_DFF_P_      201.285   0.687952
   u_oe_pass.west_stage[511]$_DFF_P_      203.985   0.691673
   clkbuf_leaf_463_clk                    204.984   0.691412
   u_oe_pass.east_stage[518]$_DFF_P_      208.197   0.692844

The base revision reads its worst ``VDD`` drop at the same column (1.4026% at 199.179, 198.45), and so did
``trailer-20`` on the south side (1.4013% at 199.665, 8.37), so the weak point is the grid's and the trailer's
new placement only put more current on it. The remedy is a strap or a via stack to the rails within the 2 um
that the M5 straps leave beside a macro, or a keep-out for clock and hold buffers on such row ends; either
changes both layouts, which then need their whole sign-off again. Neither was made in this round. After the run the miss was
listed in ``signoff/pending`` under ``snap_cycler-trailer:ir:drop/VDD``; ``signoff-28`` itself ran without that row.

Hand-off and drop note
----------------------

``make handoff`` built the base's set from ``signoff-27`` (drop report 1.4026% on ``VDD``, 1.0417% on ``VSS``),
and ``make handoff-ir-bad`` failed on its seven bad inputs. The flow's own timer in the hand-off sessions reads
the base at +3.6 ps setup (SS) and +10.1 ps hold (FF), against sign-off's +3.3 and +8.8 ps. The trailer's set
stops at its drop report, as it must when the run's ``ir`` check failed:

.. code-block:: text

   handoff: ir report: build/signoff/snap_cycler_trailer/report.json: the ir check did not pass (status fail)

Its timing sessions read +36.5 ps setup (SS) and +10.7 ps hold (FF). ``doc/trailer_changes.rst`` was written
again by ``make drop-note`` from ``signoff-27``, ``signoff-28`` and the synthesis kept by module ``synth-05``,
and ``make drop-note-bad`` failed on its three bad inputs.

Not run
-------

The release bars (``--release``) were not run on these layouts. They fail on the listed goals, as they did on
the previous layouts (``signoff-25`` and ``signoff-26``), so release 1.2 is not recorded.

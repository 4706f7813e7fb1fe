Layouts of the walker repair: route-23 and trailer-20
=====================================================

Runs ``route-19`` to ``route-25`` (base) and ``trailer-13`` to ``trailer-20`` (trailer): ``make flow`` and ``make
flow REVISION=trailer`` with 8 threads, on the sources of commit 9dc83f6 and later. Against ``route-18`` and
``trailer-12`` the sources carry the pass number and ``METAL_ID`` 1 (commit 133324f), the repaired walker (commit
9dc83f6), and from ``route-20`` and ``trailer-15`` on the constraints carry the 10 ps alignment error between
``clk`` and ``axi_clk`` as source latency on ``axi_clk``. The final runs are ``route-23``, rebuilt identically by the flow of commit e373843, and ``trailer-20``, built by the
flow of commit 45279f8 and unchanged since; their DEFs have sha256 beginning cf3789bae12581df (``route-23``) and
b57f2f8879cc1df3 (``trailer-20``).

Setup of the trailer
--------------------

The first trailer layout (``trailer-13``) missed setup at sign-off's slack check by 23.5 ps on two families of
paths: the delta queue's positions and the drain's slot into the register files' read enables (about 700 ps of
logic), and the engines' heads into clock-gate enables. Its setup read +6.0 ps at global route and -40.5 ps on the
extracted wires before the ECO:

.. code-block:: text

   fail setup/func/SS: -0.023524 ns (at least 0), u_drain.current_slot[1]$_DFF_P_/QN to u_queue_m7.u_macro/ren_in; 32 of 38115 endpoints miss

Two changes followed. The repairs before routing aim 30 ps above zero (``SETUP_SLACK_MARGIN = 30``), which took the
trailer's routed ECO from -40.5 to +25.9 ps before its hold repair (``trailer-14``). With the alignment error in the
constraints the trailer then read -34.3 ps (``trailer-15``): its register files were clocked 384 ps after the root,
at their target of 15 ps before the registers' mean, while the delta queue's registers that launch the read-enable
paths were clocked 507 ps after it. The register files' read data keeps 112 ps of setup and their write inputs
100 ps of hold, so their target moved to 30 ps after the mean (``flow/macro_clock.tcl``), and the trailer's ECO
ended at +1.8 ps (``trailer-16``).

Port registers
--------------

The own clock-group check then failed both revisions on the port registers at the slow corner: 89.6 ps from the
mean in the base (``route-21``) and 57.6 ps in the trailer (``trailer-16``), against 42.55 ps. The late registers
were the pass-through bus's at the west and east edges, behind branches of BUFx4 cells that took 94 ps a stage at
SS. The tree builder's own model put the tree's skew at 34.6 ps, the timer at 97 ps. Evening the standing tree
(``repair_clock_tree``) changed it by 0.2 ps and was dropped.

=================================  ===========  ===========  ===========  ===========  ===========  ===========  ===========
tree cells, balance                route-21     route-22     route-23     route-24     route-25     trailer-18   trailer-20
=================================  ===========  ===========  ===========  ===========  ===========  ===========  ===========
buffers of the tree                x4 x8 x12    x8 x12       x8 x12       x12          x8 x12 x16f  x8 x12       x8 x12 x16f
port balance reach, rounds         20 um, 1     20 um, 1     40 um, 3     40 um, 3     40 um, 3     40 um, 3     40 um, 3
port registers from the mean, SS   89.6 ps      37.3 ps      37.7 ps      35.5 ps      45.2 ps      49.6 ps      23.5 ps
macro clock pins, worst            26.4 ps      37.1 ps      36.8 ps      19.1 ps      29.0 ps      24.3 ps      21.6 ps
flow setup after ECO               +30.6 ps     +7.1 ps      +5.4 ps      +1.9 ps      +1.7 ps      +4.0 ps      +9.2 ps
flow hold after ECO                +10.1 ps     +10.1 ps     +10.2 ps     +10.3 ps     +10.3 ps     +10.7 ps     +10.4 ps
static drop on VDD (sign-off)      -            -            1.375%       2.128%       -            -            1.401%
=================================  ===========  ===========  ===========  ===========  ===========  ===========  ===========

Without BUFx4 the base's port registers came within bounds, but five bank clocks missed their targets by up to
37 ps (the flow's own bound is 30 ps). With BUFx12 alone every base check of the tree passed, but sign-off's
static drop on ``VDD`` rose to 2.128% against 2%, at the south end of the east channel, where the trailer's own
worst point also lies at 9.8 mV:

.. code-block:: text

   fail drop/VDD: 2.1276 % (at most 2), 14.9 mV at clkbuf_leaf_224_clk (199.422, 8.37)

With BUFx16f beside BUFx8 and BUFx12 the base's port registers lay 45.2 ps from the mean. The base therefore
keeps BUFx8 and BUFx12 (``route-23``), whose bank clocks stay listed in ``signoff/pending`` as a miss of the flow's
own bound: the banks' read paths keep over 300 ps of setup and their inputs' hold is met at sign-off. The trailer
with BUFx12 alone read 72.4 ps on its port registers (``trailer-19``), and with BUFx16f beside BUFx8 and BUFx12
23.5 ps. Each revision keeps its own list (``tools/tools.mk``).

Results
-------

=================================  ============  ============
figure                             route-23      trailer-20
=================================  ============  ============
flow setup before ECO, SS          -0.5 ps       +18.9 ps
flow setup after ECO, SS           +5.4 ps       +9.2 ps
flow hold after ECO                +10.2 ps      +10.4 ps
crossing skew of the means, SS     14.1 ps       12.0 ps
crossing skew of the means, FF     12.9 ps       19.0 ps
clock gates split                  75 into 490   105 into 851
router DRC markers                 0             0
synthesized cells                  48,171        56,029
SLVT share at synthesis            6.8%          8.0%
starting utilization               48.7%         58.1%
spare cells                        1,512         1,782
=================================  ============  ============

The ECO's hold repair costs setup, the crossing paths now carrying the alignment error in both directions: the
trailer read +18.9 ps before it, +7.6 ps after it and +9.2 ps after the useful-skew step.

Sign-off
--------

Both layouts had every sign-off check in two part runs each, with 4 and 2 threads beside each other (the
second holds the timing audit of every port, which takes most of a whole run's time):

=============  ==================================================  ============================================
run            checks                                              verdict
=============  ==================================================  ============================================
signoff-19     ``trailer-20``, every check but clocks, sdc,        SIGNOFF PARTIAL: 24 passed, goals open
               constrained, exceptions and record                  (``ingest_rate``, listed)
signoff-20     ``trailer-20``, clocks, sdc, constrained,           SIGNOFF PARTIAL: 4 passed (port registers
               exceptions                                          24.5 ps SS, 20.5 ps TT, 18.4 ps FF)
signoff-21     ``route-23``, every check but clocks, sdc,          SIGNOFF PARTIAL: 23 passed, goals open
               constrained, exceptions and record                  (``ingest_rate``, ``bench_snapshot_cycles``,
                                                                   listed)
signoff-22     ``route-23``, clocks, sdc, constrained,             SIGNOFF PARTIAL: 4 passed (port registers
               exceptions                                          38.2 ps SS, 36.8 ps TT, 34.8 ps FF)
=============  ==================================================  ============================================

.. code-block:: text

   route-23    setup/func/SS  0.019224 ns  u_axi_regs.cfg_stride[4]$_DFFE_PP_/QN to u_walk_ctrl.pointer[3]$_DFFE_PP_/D
               hold/func/FF   0.004751 ns  g_engine[2].u_engine.entry_data[13]$_DFFE_PP_/QN to u_bank_g0_k2.u_macro/wd_in[13]
               drop/VDD 1.3749 %, 9.62 mV at u_oe_pass.east_stage[403]$_DFF_P_ (199.935, 8.37)
               coverage lines 99.788 %, branches 99.366 %; mutants 27 of 30, control 18 of 20
               goals ingest_rate fail 0.99989 (at least 1); bench_snapshot_cycles fail 13 (at most 9)
   trailer-20  setup/func/SS  0.004741 ns  snap_ready to clockgate$_1292/ENA
               hold/func/FF   0.009843 ns  upd_data[67] to u_upd_port.port_data[67]$_DFFE_PP_/D
               drop/VDD 1.4013 %, 9.81 mV at output1981 (199.665, 8.37)
               coverage lines 99.622 %, branches 98.853 %; mutants 26 of 30, control 18 of 20
               frozen pins, pin_order, outline 0 changes
               goals ingest_rate fail 0.99985 (at least 1)
   route-23    port_skew/func/SS/clk 0.038225 ns (at most 0.04255), u_upd_port.spare_data[53]$_DFFE_PP_/CLK at 0.4594, mean 0.4212
               clocks, sdc, constrained, exceptions passed in 6,679 s; 64,008 endpoints timed
   trailer-20  port_skew/func/SS/clk 0.024479 ns (at most 0.04255), u_snap_packer.out_data[151]$_DFFE_PP_/CLK at 0.3576, mean 0.3821
               clocks, sdc, constrained, exceptions passed in 8,761 s; 78,516 endpoints timed

A whole run of ``route-24`` with ``--record`` (``signoff-18``, clean clone of commit 45279f8) was stopped after its
``ir`` check failed at 2.128% on ``VDD``; the checks it had passed by then were lock, placement, size, structure,
grid, design, crossings, equiv, lvs, parasitics, electrical, slack (+17.1 ps setup, +10.1 ps hold), corners,
coverage, rtl, bench, macros, power, routing, gatesim, drc and mutants.

The own checks passed on both layouts: four-state reset of the RTL and of the final netlist, scan flush through
the sixteen chains (13,110 and 16,501 flip-flops), crossing balance (14.1 ps SS and 12.9 ps FF; 12.0 ps SS and
19.0 ps FF), SLVT share (16.0% and 19.7%), the floorplan check (446 checks, the trailer's utilization listed),
the clock-group check (the base's bank clocks listed) and the trailer's macro match (25 macros, no difference).

The trailer's CI job and then the whole of ``.ci/run`` passed on clean clones of commits 7066cca and 1bd78ff
with an empty HOME; the base's routed check there read +5.42 ps setup and +10.25 ps hold, and both routed
netlists were proved equal to the RTL.

Whole runs
----------

The whole sign-off of each layout with ``--record`` (``signoff-23`` and ``signoff-24``), the release runs and the
hand-off sets are recorded in ``runs/signoff-23.rst``.

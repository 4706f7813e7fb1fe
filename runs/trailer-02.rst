Trailer revision with the schedule registered in the core clock
===============================================================

Run ``trailer-02``, RTL of commit 5ed27b2 with the flow of commit d286368, ``make gds REVISION=trailer``
with 3 threads in the revision's own folders (``build/trailer/synth`` and ``build/trailer/flow``), 13 minutes
from synthesis to GDS. Sign-off's timing ran on its final folder with ``signoff run
signoff/snap_cycler_trailer.toml --only slack`` (22 minutes).

In ``trailer-01`` ten endpoints of the walker missed setup, all on paths from the register slave's
``axi_clk`` flip-flops through the schedule logic into ``clk`` registers in one ``clk`` period:

.. code-block:: text

   -40.1  u_axi_regs.cfg_stride[4]$_DFFE_PP_ -> u_walk_ctrl.pointer[4]$_DFFE_PP_
   -23.6  u_axi_regs.cfg_enable$_DFFE_PP_ -> u_walk_ctrl.pending_instrument[1]$_DFF_P_

The stride path ran through the zero test, the pointer adder, the compare with ``last`` and the restart
mux, and the enable path through the restart into the pending rewalk list. The stride path met by 15 ps in
the base layout of ``route-04``, so it sits at the edge in both revisions. In the trailer revision the
walker now takes ``enable``, ``first``, ``last``, ``stride`` (0 already taken as 1) and the ``SCHEDULE``
write toggle into ``clk`` registers first, so the crossing ends at those registers and the restart and the
pointer arithmetic have a whole period from ``clk`` flip-flops. A write then reaches the walker one cycle
later, still before its answer is taken, which the interface specification allows (Microarchitecture,
Schedule registers). The base revision's synthesized netlist is identical before and after the change.

No walker endpoint fails in this run. At sign-off the crossing into the new registers meets by 190.8 ps,
the pointer by 150.6 ps and the rewalk list by 35.2 ps. The crossing from ``axi_clk`` now ends at 69
``clk`` registers, against 275 in ``route-04``:

.. code-block:: text

   crossing clk>axi_clk  slow   127 launch,   48 capture  mean latency  566.3 and  557.3 ps, skew   -9.0
   crossing clk>axi_clk  fast   127 launch,   48 capture  mean latency  302.5 and  287.7 ps, skew  -14.8
   crossing axi_clk>clk  slow    59 launch,   69 capture  mean latency  555.8 and  551.3 ps, skew   -4.5
   crossing axi_clk>clk  fast    59 launch,   69 capture  mean latency  286.2 and  295.1 ps, skew    8.9

Setup still misses, on other units. The flow's figures after the ECO, and sign-off's:

.. code-block:: text

   eco before: setup -40.34 ps, total -546.4 ps, hold 6.57 ps
   eco: repairs {-setup -hold}, 1 cells added, 35 nets rerouted
   eco after: setup -39.26 ps, total -565.3 ps, hold 10.21 ps

   FAIL  slack        35 of 36 items passed, 1346 s
         fail setup/func/SS: -0.032447 ns (at least 0), u_delta_queue.read_position[4]$_DFFE_PP_/QN to
         u_queue_m0.u_macro/ren_in; 40 of 36681 endpoints miss, by 0.4118 ns in all

Sign-off's 40 failing endpoints, grouped by unit (worst and total in ps):

.. code-block:: text

   endpoints    worst      total  start unit -> end unit
           7    -19.4     -105.6  port snap_ -> clock gate enables
           4    -32.4      -76.2  u_delta_queue -> u_queue_m*
           3    -30.4      -62.2  u_drain -> u_queue_m*
           4    -20.8      -49.2  port upd_ -> u_upd_port
           5    -19.2      -44.1  u_walk_datapath.g_lane[*].u_lane -> u_snap_packer
           6    -17.2      -30.2  u_upd_port -> clock gate enables
           6    -19.2      -28.6  port oe_ -> u_oe_pass
           4     -6.4      -13.8  u_drain -> g_engine[*].u_engine
           1     -2.1       -2.1  u_drain -> clock gate enables

The register files' read enables take about 680 ps of logic from the queue positions and the drain's slot
choice, and on the worst path the register file's clock arrives 142 ps ahead of the launching flip-flop's
(tree means at the slow corner: 451 ps for the macros, 529 ps for the registers). The same group missed by
4 ps in ``trailer-01``. The inputs ``upd_data`` and ``oe_in`` carry chains of 8 to 12 hold
buffers (up to 400 ps) ahead of their port registers, and ``snap_ready`` reaches clock gates whose clock
arrives 190 ps before the mean. The lanes into the packer are the trailer's quantity sum, whose capture
clock is 130 ps early. None of these paths is in the walker, and each moves from one layout to the next.

==============================  ===================  ===================================
figure                          trailer-01           trailer-02
==============================  ===================  ===================================
sign-off setup, func SS         not run              -32.4 ps, 40 endpoints, -411.8 ps
sign-off hold, worst            not run              +9.9 ps (FF, both modes)
flow setup after ECO            -40.1 ps             -39.3 ps
flow total after ECO            -285.5 ps            -565.3 ps
failing endpoints (flow)        17                   43
worst walker endpoint (flow)    -40.1 ps             +5.9 ps
flow hold after ECO             10.4 ps              10.2 ps
router markers                  0                    0
global route excess             4,354 tracks         1,537 tracks, all with free tracks
cells                           74,510               75,354
standard-cell area              12,038 um2           12,193 um2
SLVT                            19.8%                18.6%
VDD, VSS drop (flow)            1.62%, 1.60%         2.14%, 1.72%
==============================  ===================  ===================================

Sign-off's slack by mode and corner (ns):

=====  ======  =========  ========  ================  ===============
mode   corner  setup      hold      output setup      output hold
=====  ======  =========  ========  ================  ===============
func   SS      -0.0324    0.0241    0.0895            0.1112
func   TT      0.1145     0.0149    0.1917            0.0688
func   FF      0.1872     0.0099    0.2371            0.0445
shift  SS      3.4682     0.0241    3.4328            0.1112
shift  TT      3.6306     0.0149    3.6043            0.0688
shift  FF      3.7145     0.0099    3.7000            0.0445
=====  ======  =========  ========  ================  ===============

The standard-cell area is the flow's design area less the 25 macros, taps included. The synthesized
netlist gives 10,229 um2 of cells with scan, 56.6% of the 18,081 um2 of usable rows (``trailer-01``: 56.4%).

Not judged here
---------------

Only sign-off's slack check ran. Its clock, electrical, routing, grid, IR and deck checks were not run on
this layout, and sign-off's drop was not computed. The flow's VDD drop of 2.14% takes every instance's
Liberty power at the slow corner, as in ``route-04``, and is not the specification's measure. ``make
check-floorplan REVISION=trailer`` was run after the layout, but it placed the design again with the scan
stitch of commit c79d15d, so it did not check this run's placement. The remaining setup
misses are in the delta queue, the drain, the port paths and the trailer's sum, and were not worked on in
this run.

Whole sign-off of route-05
==========================

Run ``signoff-03``: ``signoff run signoff/snap_cycler.toml -j 8 --record`` in a clean work tree of commit
2c60fb8, with the final views of ``route-05`` (flow of commit 9f325cb) and its synthesized netlist copied into
that tree's ``build/``, so that no edit could reach the run. It took 2 hours 10 minutes, most of it in the
timing audit behind the clock, constraint and exception checks (7,790 s). Both modes, func and shift, were
timed at SS, TT and FF on extracted parasitics. The run wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock, design, bench (16 of 16), coverage, gatesim (24 of 24), size, equiv, rtl, structure,
         crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack (36 of 36),
         sdc, constrained, exceptions, goals
   FAIL  mutants      fail pending/all: nothing fails under the pending row snap_cycler:mutants:all: remove the row
   FAIL  clocks       fail port_skew/func/SS/clk: 0.055268 ns (at most 0.04255),
                      u_upd_port.port_data[6]$_DFFE_PP_/CLK at 0.5735, mean 0.5182; 70 of 1891 port registers over
   FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[13], snap_ready
   SIGNOFF FAIL snap_cycler (not signed off): 25 passed; failed: mutants, clocks, electrical;
         not applicable: frozen, antenna, rebuilt, levels, faults, record

   figures: setup_slack_ns=0.012914 hold_slack_ns=0.010335 power_mw=194.83 cell_area_um2=10078
            clock_latency_ns=0.546 port_skew_ns=0.0553 clock_slew_ps=28.7

Misses
------

=====================  ==========================================  ==============================================
item                   figure                                      state
=====================  ==========================================  ==============================================
mutants                26 of 30 caught (bar 85%), 18 of 20 control  passes; the pending row written at 25 of 30
                                                                    failed the check, and is removed
clocks, port skew      70 of 1,891 ``clk`` port registers beyond   open: see below
                       42.55 ps of the mean at SS, worst 55.3 ps
electrical, ports      ``scan_out[13]`` and ``snap_ready`` without  fixed in the flow and passed in ``route-06``
                       a buffer of their own
=====================  ==========================================  ==============================================

The port-skew limit is 5% of the period at every corner. TT (39.9 ps) and FF (32.6 ps) pass; at SS the tree's
deeper gated branches leave the ingest port's enabled registers (``u_upd_port.port_data``) and some of the
pass-through's west stage up to 55 ps after the mean of 518 ps. The tree builder is held to 30 ps of skew over
all sinks but balances the branches behind clock gates only coarsely. The fix belongs in the clock tree step:
the port registers must be balanced as a group, by hanging the late ones on earlier branches or by moving the
mean. It is not done.

Everything else passed, among it the deck (3 of 3 items, none of the via-stack markers of ``signoff-01``), the
static drop (1.27% and 1.00%), the crossings, the equivalence of the routed netlist to the RTL and to the
synthesized netlist, and the gate-level simulation of all 12 bench runs.

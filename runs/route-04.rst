Layout that meets timing at sign-off
====================================

Run ``route-04``, RTL of commit 5de5904 with the flow of commit 20e374a, ``make gds`` with 8 threads in a build
folder of its own (``FLOW_DIR=build/flow_exp``). Since ``route-03`` the flow leaves ``test_mode`` free, so
that hold repair covers the resets' test bypass, and the crossing balance takes the midpoints of each clock's
launch and capture means.

Sign-off's timing (``signoff run --only slack`` on a copy of the configuration that names this layout, 14
minutes) passed every mode and corner, on extracted wires, with the macros' typical-only views derated:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 860 s
         note: paths that touch fakeram_256x128, fakeregfile_128x64 are estimates: the timing views are typical only
   figures: period_ns=0.851 setup_slack_ns=0.014673 hold_slack_ns=0.008501

The flow's own figures, after the ECO:

.. code-block:: text

   eco before: setup -31.00 ps, total -93.4 ps, hold 10.52 ps
   eco: repairs {-setup}, 0 cells added, 26 nets rerouted
   eco after: setup 0.33 ps, total 0.0 ps, hold 10.52 ps

   crossing clk>axi_clk  slow   127 launch,   48 capture  mean latency  535.9 and  554.2 ps, skew   18.3
   crossing clk>axi_clk  fast   127 launch,   48 capture  mean latency  282.7 and  286.5 ps, skew    3.8
   crossing axi_clk>clk  slow    59 launch,  275 capture  mean latency  552.1 and  534.1 ps, skew  -18.0
   crossing axi_clk>clk  fast    59 launch,  275 capture  mean latency  284.9 and  290.0 ps, skew    5.1

=============================  ===================  ===================
figure                         route-03             route-04
=============================  ===================  ===================
sign-off setup slack           +10.6 ps             +14.7 ps
sign-off hold slack            -23.4 ps (shift)     +8.5 ps
flow setup after ECO           +2.5 ps              +0.3 ps
router markers                 0                    0
global route excess            2,281 tracks         2,930 tracks, all with free tracks
cells, taps                    62,713, 5,724        63,917, 5,724
standard-cell area             9,934 um2            10,029 um2, 55.3% of the rows
hold buffers                   3,873                5,146
SLVT                           15.9%                15.6%
VDD, VSS drop (flow)           1.58%, 1.54%         2.08%, 1.54%
=============================  ===================  ===================

The tree builder this time delayed the ``axi_clk`` tree to about 400 ps by itself, so only five root delay
buffers were added, against nine to twelve before. The hold buffers rose with the test paths now repaired.

Not judged here
---------------

The flow's drop figures take every instance's Liberty power at the slow corner, 164 mW with 111 mW in the
macros, whose views are typical-only; the worst VDD node, 13.1 mV down, lies in the bottom rows of channel 1
at the south edge. Sign-off's drop, with 2.5 and 1.2 mW for the macros and the workload's activity, was not
run on this layout. Nor were the clock, electrical, routing, grid and deck checks; the clock check of the
run on ``route-02`` did not finish within an hour and was stopped.

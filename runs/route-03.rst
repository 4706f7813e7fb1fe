Routed layout on the frozen packer gates
========================================

Run ``route-03``, commit 5de5904 with the flow of commit aa81083, ``make gds`` in a build folder of its own
(``FLOW_DIR=build/flow_exp``, 6 threads) while another sign-off read the layout of ``route-02``. Three things
changed since ``route-02``:

- The RTL opens the packer's clock gates on what could load and lets ``snap_ready`` select the data only, so
  the port no longer drives a gate's enable.
- The macro placer's halo is 2 um. With the stock 10 um the placer warned that it kept cells up to 6.1 um off
  the fixed macros and filled 85% of the free rows instead of 48.6% (``tools/logs/route-03.txt``). That
  warning no longer appears.
- The outline is 249.75 x 199.80 um, sized from both revisions' synthesis.

Results
-------

.. code-block:: text

   eco before: setup -27.66 ps, total -69.0 ps, hold 10.16 ps
   eco: repairs {-setup}, 0 cells added, 32 nets rerouted
   eco after: setup 2.47 ps, total 0.0 ps, hold 10.16 ps

Sign-off's own timing (``signoff run --only slack`` on a copy of the configuration that names this layout)
took 17 minutes:

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 1011 s
         fail hold/shift/SS: -0.023407 ns (at least 0), axi_rst_n to axi_reset$_DFF_P_/D
         fail hold/shift/TT: -0.016467 ns (at least 0), axi_rst_n to axi_reset$_DFF_P_/D
         fail hold/shift/FF: -0.013099 ns (at least 0), axi_rst_n to axi_reset$_DFF_P_/D
   figures: period_ns=0.851 setup_slack_ns=0.010592 hold_slack_ns=-0.023407

===========================  ==============  ==============
figure                       route-02        route-03
===========================  ==============  ==============
flow setup WNS, TNS          -55.1, -586.6   +2.5, 0 ps
flow hold WNS                10.1 ps         10.2 ps
sign-off setup, func SS      -51.2 ps        +10.6 ps
sign-off hold, func          met             met (FF +9.4 ps)
sign-off hold, shift SS      -47.2 ps        -23.4 ps
router markers               0               0
global route excess          1,786 tracks    2,281 tracks, all with free tracks
cells, taps                  61,994, 5,628   62,713, 5,724
standard-cell area           9,874 um2       9,934 um2
hold buffers                                 3,873
SLVT                         17.7%           15.9%
VDD, VSS drop (flow)         1.52%, 1.94%    1.58%, 1.54%
===========================  ==============  ==============

The shift-mode hold misses are on the test bypass of the reset synchronizers: with ``test_mode`` high the
reset pin drives the reset register directly, a path that the flow never repaired because its constraints
held ``test_mode`` at 0. ``route-02`` missed on the synchronizer's first stage, which the flow now pads
through a clocked minimum delay on the reset inputs; the flow now also leaves ``test_mode`` free.

The crossing means of this run lay 33 ps apart in one direction at the slow corner, because the root delay
was sized on a mean weighted by register count, which the 275 capture registers of ``axi_clk`` to ``clk``
dominated:

.. code-block:: text

   crossing clk>axi_clk  slow   127 launch,   48 capture  mean latency  540.9 and  507.4 ps, skew  -33.4
   crossing axi_clk>clk  slow    59 launch,  275 capture  mean latency  506.3 and  517.9 ps, skew   11.5

The gap is now taken between the midpoints of each clock's launch and capture means, which leaves the two
directions equally far from zero.

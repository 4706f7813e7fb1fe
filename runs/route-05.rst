Layout with the corrected power grid
====================================

Run ``route-05``, RTL of commit 5de5904 (unchanged since the freeze) with the flow of commit 9f325cb, ``make gds``
with 8 threads in ``build/flow``. The whole flow took under ten minutes, of which the floorplan and placement
took one, the clock trees one and a half, and routing with its antenna repair about three.

Power grid
----------

The M5 to M8 via stacks under the 1.6 um M8 straps had broken two deck rules in ``signoff-01`` and
``signoff-02``: their M6 landings were taller than the 640 nm that M6 allows across its direction (M6.W.2), and
the V7 cuts lacked M7 enclosure (V7.M7.EN.1). The grid now has M6 straps of 0.288 um under the M8 straps and
M7 straps of 0.544 um under the M9 straps, joined where they cross, with V6 and V7 cut at 0.078 um. The deck
run alone on the floorplan's grid (``--only drc``) found neither rule again.

The first layout with this grid dropped 2.09% on VDD at sign-off, over the 2% limit, at the register files of
the east column:

.. code-block:: text

   fail drop/VDD: 2.0894 % (at most 2), 14.6 mV at u_queue_m5.u_macro (244.46, 118.8)

The core's M7 straps stand 10.8 um apart, so the register files' current crossed up to 8 um of M6 before it
reached M7. Each register file now has M7 straps of its own at 2.7 um, joined to M6 and M8. The worst node is
then a clock buffer among the standard cells:

.. code-block:: text

   PASS  ir           2 of 2 items passed
         drop/VDD: 1.2679 % (at most 2), 8.87 mV at clkbuf_leaf_132_clk (199.476, 5.67)
         drop/VSS: 1.0007 % (at most 2), 7 mV at rebuffer5016 (199.26, 192.24)

Hold at the ports
-----------------

Sign-off's timing on that layout missed hold at the fast corner by 2.5 ps on ``oe_in[40]``, where the flow had
read +10.5 ps. The ECO read the port budgets from the SDC that the flow wrote after the tree step, whose
reference pins were chosen on that tree. Sign-off chooses them on the routed tree. The ECO now reads the
constraints again once the wires are extracted, and then the wires again for the constraints' loads:

.. code-block:: text

   eco before: setup -55.54 ps, total -423.5 ps, hold 2.45 ps
   eco: repairs {-setup -hold}, 2 cells added, 75 nets rerouted
   eco after: setup 1.07 ps, total 0.0 ps, hold 10.53 ps

Sign-off's slack check (``--only slack``, 15 minutes) then passed every mode and corner:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 894 s
   figures: period_ns=0.851 setup_slack_ns=0.012914 hold_slack_ns=0.010335

Clock trees
-----------

The crossing balance, measured by ``flow/clock_skew.tcl`` on the tree before routing, took five root delay
buffers on ``axi_clk``:

.. code-block:: text

   crossing clk>axi_clk  slow   127 launch,   48 capture  mean latency  551.9 and  550.3 ps, skew   -1.6 (worst   40.7)
   crossing clk>axi_clk  fast   127 launch,   48 capture  mean latency  295.7 and  289.2 ps, skew   -6.5 (worst   25.8)
   crossing axi_clk>clk  slow    59 launch,  275 capture  mean latency  548.5 and  564.0 ps, skew   15.5 (worst   43.3)
   crossing axi_clk>clk  fast    59 launch,  275 capture  mean latency  287.6 and  299.1 ps, skew   11.5 (worst   28.9)

The means meet within 16 ps. Single launch and capture pairs spread up to 43 ps apart at the slow corner, which
sign-off's slack check covers.

=============================  ===================  ===================
figure                         route-04             route-05
=============================  ===================  ===================
sign-off setup slack           +14.7 ps             +12.9 ps
sign-off hold slack            +8.5 ps              +10.3 ps
flow setup after ECO           +0.3 ps             +1.1 ps
router markers                 0                    0
cells                          63,917               64,296
standard-cell area             10,029 um2           10,245 um2
SLVT                           15.6%                18.9%
sign-off drop VDD, VSS         1.32%, 1.10%         1.27%, 1.00%
kit DRC deck                   2 rules failing      pass (signoff-03)
=============================  ===================  ===================

The whole sign-off of this layout is ``signoff-03``.

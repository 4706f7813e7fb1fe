Base revision on the new tree
=============================

Run ``route-14``, RTL of commit 5de5904 with the flow of commit 4790fad, ``make gds`` with 8 threads in
``build/flow``. It is the layout that ``make flow`` now builds, and the one in ``runs/layout.png``. Runs
``route-07`` to ``route-13`` were steps on the way, each from the tree step or the ECO; their logs were read
and are not kept.

The tree of run record ``cts-02`` serves both revisions, so the base was laid out again with it. Three
things came up that the trailer revision did not show:

- The split clock gates made the base's tree deeper (insertion 457 to 490 ps), and the routed wires then left
  ``clk``'s crossing registers 29.7 ps ahead of ``axi_clk``'s, against the 30 ps that the plan allows. The
  ECO now balances the crossing again on the extracted wires. Here it took one of the four ``axi_clk`` root
  delay buffers out, and the skew of the means is -4.0 ps at SS.
- Sign-off read setup 3.6 ps lower than the flow on the paths from ``snap_ready`` into the enables of small
  clock gates (``route-09``: flow +2.0 ps, sign-off -1.6 ps). The flow chooses one reference register for the
  port budgets at both corners at once, and sign-off one at each corner. These gates clock 6 to 24 registers
  behind buffers and see their clock about 160 ps before the registers' mean, and the gate's own setup is
  67 ps at SS.
- Useful skew in the ECO now also takes clock gates, and port registers while they stay within 30 ps after
  the mean. It gave 21 small clock gates and one packer register one buffer each. Paths from input ports get a
  last look on the extracted wires with an 8 ps margin.

.. code-block:: text

   eco before: setup -44.05 ps, total -98.0 ps, hold 10.35 ps
   eco: 1127 hold buffers taken off 210 input ports
   eco: crossing registers of clk lag those of axi_clk by -29.7 ps
   eco: one axi_clk root delay buffer taken out
   eco: clockgate$_1215 later by 1 buffers for -16.9 ps of setup
   eco: repairs {-setup -hold}, 416 cells added, 737 nets rerouted
   eco after: setup 7.59 ps, total 0.0 ps, hold 7.08 ps
   crossing clk>axi_clk  slow   127 launch,   48 capture  mean latency  503.5 and  499.5 ps, skew   -4.0

Sign-off's timing on this layout (``signoff run signoff/snap_cycler.toml --only slack,electrical`` with 4
threads, 14 minutes):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=0.851 setup_slack_ns=0.007728 hold_slack_ns=0.004816

==================================  ===============  ===============  ===============
figure                              route-06         route-09         route-14
==================================  ===============  ===============  ===============
sign-off setup, func SS             +2.6 ps          -1.6 ps          +7.7 ps
sign-off hold, worst                +10.2 ps         +3.7 ps          +4.8 ps
flow setup after ECO                +0.9 ps          +2.0 ps          +7.6 ps
port registers from the mean (SS)   28.6 ps          27.8 ps          29.6 ps
crossing skew of the means (SS)     5.5 ps           -30.2 ps         -4.0 ps
hold buffers on oe_in / upd_data    730 / 149        not counted      235 / 137
==================================  ===============  ===============  ===============

The port-register figure of ``route-09`` is that of ``route-08``, whose tree is the same. ``make
check-clock-groups`` passes on ``route-14``: port registers within 29.6 ps of the mean at SS and 18.9 ps at FF,
macros at most 26.0 ps from their targets. The base's margins are thinner than before the tree change in hold (4.8 against 10.2 ps), because
the ECO now pads the inputs only as far as the extracted wires need.

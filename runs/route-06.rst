Port buffers
============

Run ``route-06``, RTL of commit 5de5904 with the flow of commit c79d15d, ``make gds`` with 8 threads in
``build/flow``. It is the layout that ``make flow`` now builds, and the one in ``runs/layout.png``.

The whole sign-off of ``route-05`` (``signoff-03``) failed the electrical check on two ports:

.. code-block:: text

   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[13], snap_ready

The scan stitch joined each ``scan_out`` port to the net of its chain's last flop, and in chain 13 that net also
feeds logic. The stitch now puts a buffer of its own between the flop and each scan output. Timing repair in
global placement had moved an AND gate onto ``snap_ready`` itself, beside the port's buffer, to gain the input
budget. The ECO now gives an input port that reaches more than one cell, or one gate that is not a buffer,
inverter or flop, a buffer again before it repairs timing:

.. code-block:: text

   eco before: setup -13.40 ps, total -58.9 ps, hold 10.38 ps
   eco: port buffer on snap_ready for 2 loads
   eco: repairs {-setup}, 1 cells added, 45 nets rerouted
   eco after: setup 0.85 ps, total 0.0 ps, hold 10.38 ps

The changed stitch moved placement, so the clock trees and routing were built again. The crossing balance now
took two root delay buffers, and every launch and capture pair lies within 27 ps:

.. code-block:: text

   crossing clk>axi_clk  slow   127 launch,   48 capture  mean latency  469.0 and  463.9 ps, skew   -5.0 (worst   23.6)
   crossing clk>axi_clk  fast   127 launch,   48 capture  mean latency  255.5 and  240.6 ps, skew  -15.0 (worst   23.6)
   crossing axi_clk>clk  slow    59 launch,  275 capture  mean latency  461.9 and  467.4 ps, skew    5.5 (worst   26.3)
   crossing axi_clk>clk  fast    59 launch,  275 capture  mean latency  238.6 and  250.9 ps, skew   12.3 (worst   26.4)

Sign-off on this layout, in two partial runs on a copy (``--only slack,electrical,structure,equiv,routing,ir,power``
with 4 threads, and ``--only drc,lvs`` with 3):

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD 1.4677 % (at most 2), 10.3 mV at rebuffer5018 (199.152, 193.05)
         drop/VSS 1.0221 % (at most 2), 7.16 mV at clkbuf_leaf_333_clk (199.584, 193.32)
   figures: power_mw=195.7 period_ns=0.851 setup_slack_ns=0.002552 hold_slack_ns=0.010207
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed

The worst setup path is ``snap_ready`` into a clock gate's enable, with 2.6 ps to spare; the port's buffer cost
most of the 10 ps that ``route-05`` had. The scan flush (``make scan-flush``) passed all 16 chains through the
new buffers.

=============================  ===================  ===================
figure                         route-05             route-06
=============================  ===================  ===================
sign-off setup slack           +12.9 ps             +2.6 ps
sign-off hold slack            +10.3 ps             +10.2 ps
electrical check               2 ports unbuffered   pass
cells                          64,296               63,953
standard-cell area             10,245 um2           10,196 um2
SLVT                           18.9%                16.7%
sign-off drop VDD, VSS         1.27%, 1.00%         1.47%, 1.02%
kit DRC deck, LVS              pass                 pass
=============================  ===================  ===================

After a comment-only change to the clock tree hook (commit 3388a44), ``make gds`` rebuilt the stages from the
clock tree on; the final DEF and netlist came out byte-identical to this run's.

The clock check (``--only clocks``) was started on this layout, but its timing audit takes about two hours and
had not ended when this record was written, so its port-skew verdict is missing. Its timing sessions put every
``clk`` sink at SS between 426 and 483 ps, with a mean of 459 ps, against 497 to 582 ps in ``route-05``.

Not run on this layout: the function checks (bench, coverage, mutants, gate-level simulation), which do not
depend on it and passed in ``signoff-03``, and the constraint, exception, crossing, macro, grid, placement and RTL-equivalence
checks, so no whole-run verdict exists for it.

Clock trees and hold
====================

Runs ``cts-01`` and ``cts-02``, commits c0a2029 to bd536ab, ``make cts``. The tree builder builds ``clk``
and ``axi_clk`` apart, with the macros' clock pins taken off first. The flow then hangs the macros back on the
register tree, delays the root of the earlier clock until the crossing registers meet, sources the
constraints again so that the port budgets count from the mean clock arrival, and repairs setup and hold at
both corners.

Root delay lost to repair
-------------------------

In ``cts-01`` the crossing registers of ``clk`` lagged those of ``axi_clk`` by 238 ps, and ten buffers at the
``axi_clk`` root brought the gap to -16 ps. The setup repair that followed removed them as needless buffers
(``Removed 1499 buffers``), so the timing after the stage showed the full gap again, and hold repair added
9,988 buffers. The root delay buffers and their nets are now marked dont_touch as soon as they are placed.

Hold on the shift paths and the macro inputs
--------------------------------------------

With the root delay kept, hold repair still added 6,956 buffers. Their loads showed two causes:

.. code-block:: text

   hold buffers 9715: loads SI 3517, C 294, D 245, ...   (cts-01, first count)
   same leaf links 10569 buffers 42   diff leaf links 2155 buffers 709   (after the reorder)

Chains were stitched by location after global placement, so neighbours hung on different leaves of the tree
and saw its skew on their shift paths, against 28 to 36 ps of clock-to-output at the fast corner. Each chain
is now reordered after the tree, leaf by leaf, keeping its members, its first and its last element. Most
remaining buffers fed the macros' inputs, which want about 50 ps of hold. Hanging each macro one level above
its nearest leaf cut the count to 2,828, but each 25 fF macro clock pin then slowed a whole branch, and the
registers of the pass-through spread to 708 ps against a mean of 460 ps. Each macro now has a buffer of its
own beside the pin, fed from the branch whose arrival puts the macro about 20 ps ahead of the registers; the
branch levels are about 35 ps apart, so the macros came 50 ps ahead on the mean.

================================================  ============  ================  =============
step                                              hold buffers  clk skew (slow)   macros (slow)
================================================  ============  ================  =============
root delay removed by repair (cts-01)             9,988         133 ps            at the leaves
root delay kept, chains by location               6,956         103 ps            at the leaves
chains by leaf, macros one level up (cts-02)      2,828         109 ps            mean 403 ps
tree held to 30 ps, macros one level up           7,720         262 ps            up to 636 ps
macros on own buffers at the nearest leaf         5,477         47 ps             mean 476 ps
own buffers moved up the branch (route-02)        1,524         49 ps             mean 400 ps
================================================  ============  ================  =============

The register mean in the last row is 450 ps. Hold repair at global routing added 1,771 more buffers. The tree is held to 30 ps of skew (``-max_skew`` of the tree
builder, set in ``tools/tools.mk``) because it otherwise delays port registers to give their input paths
time, which moves them away from the mean clock arrival that the port budgets count from.

Crossing skew
-------------

``flow/clock_skew.tcl`` measures the mean latency of the registers that launch and capture paths between the
clocks. Run ``route-02``, after the root delay of nine buffers:

.. code-block:: text

   tree clk      slow   12694 registers  insertion  427.0 to  476.2 ps, mean  449.6, skew  49.2
   tree clk      fast   12694 registers  insertion  230.8 to  265.9 ps, mean  244.6, skew  35.1
   tree axi_clk  slow     131 registers  insertion  446.7 to  449.8 ps, mean  448.4, skew   3.1
   tree axi_clk  fast     131 registers  insertion  231.0 to  235.5 ps, mean  233.2, skew   4.4
   tree macros   slow      25 registers  insertion  382.6 to  420.8 ps, mean  399.5, skew  38.2
   crossing clk>axi_clk  slow   127 launch,   48 capture  mean latency  458.6 and  449.5 ps, skew   -9.1
   crossing clk>axi_clk  fast   127 launch,   48 capture  mean latency  257.4 and  234.4 ps, skew  -23.0
   crossing axi_clk>clk  slow    59 launch,  275 capture  mean latency  447.9 and  445.6 ps, skew   -2.3
   crossing axi_clk>clk  fast    59 launch,  275 capture  mean latency  232.5 and  244.0 ps, skew   11.5

Every crossing mean lies within 30 ps at both corners. The figures use wires estimated from the placement;
the skew on the routed wires was not measured by this script.

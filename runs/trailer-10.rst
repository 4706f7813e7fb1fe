Clock gates at their registers, both revisions after the bank engine fix
========================================================================

Runs ``route-15``, ``route-16`` (base) and ``trailer-08`` to ``trailer-10`` (trailer), ``make flow`` with 8
threads on the RTL of commit 2a396d3, which counts the queue head that a bank engine writes as free. The flow
of ``route-15`` and ``trailer-08`` is that of commit 2a396d3; ``route-16`` and ``trailer-10`` are built by the
flow of commit 49dc19f, the layouts that ``make flow`` builds. ``trailer-09`` had the new tree without the
ECO's last hold pass. ``route-16`` was built twice from that commit and gave a byte-identical DEF.

What the RTL change moved
-------------------------

The change is one line of ``rtl/bank_engine.sv`` (shared by both revisions), but it moved placement enough
that the trailer's layout was no longer that of ``trailer-05``. ``trailer-08`` missed setup at SS by 45.3 ps
in the flow on 12 ends, in three classes that ``trailer-05`` had closed:

.. code-block:: text

   2325 endpoints read, 12 failing, worst -45.3 ps, total -272.8 ps
           6    -45.3     -145.0  port snap_ -> top
           4    -34.3     -107.7  u_walk_datapath.g_lane[*].u_lane -> u_snap_packer
           2    -12.8      -20.1  u_delta_queue -> u_queue_m*

The worst, ``snap_ready`` into the enable of ``clockgate$_1289``, had the gate's clock at 347.7 ps against a
budget reference at 529.5 ps. That gate clocks five trailer-book registers of the packer that lie up to 108 um
apart (``ask_levels`` at x = 48 um, ``ask_quantity`` at x = 93 and 97 um), so the tree built a root buffer
and three leaf buffers below it and put the gate about 130 ps above its registers. In ``trailer-08``, 235 of
1,652 gates had registers more than 24 um apart (half perimeter); in ``route-15`` 106 of 1,426. The tree
as a whole was also deeper and wider in the trailer (all registers at SS 465.5 to 548.8 ps, against 43.6 ps
of spread in ``trailer-05``), and the packer's ``held_quantity`` registers were captured 77 ps before the
lane registers that launch the trailer sum.

Fix at the cause
----------------

The tree step's gate split (``flow/clock_gate_split.tcl``) copied only gates with more than 32 registers.
Each gate is now also copied until every copy's registers lie within 24 um (half perimeter), a box that one
gate drives without buffers, and every gate, split or not, moves to the middle of its registers before the
tree is built. The trailer got 861 more gates from 78 split ones, the base 466 from 75.

The trailer's ECO then read hold -0.45 ps on ``upd_data[73]`` into ``u_upd_port.spare_data[73]``: the repair
after the hold chains are trimmed padded it to +10.7 ps on estimated wires, and the routed wires took 11 ps
of it. The ECO's last look on the extracted wires now also pads ends under 5 ps of hold (``trailer-10``:
2 buffers, hold +10.7 ps).

.. code-block:: text

   trailer-10
   clock tree: 78 clock gates split into 861 more copies, by count over 32 registers or reach over 24 um
   eco before: setup 6.23 ps, total 0.0 ps, hold 10.67 ps
   eco: 376 hold buffers taken off 151 input ports
   eco after: setup 6.24 ps, total 0.0 ps, hold -0.45 ps
   eco: clockgate$_1290 later by 1 buffers for -1.8 ps of setup
   eco after useful skew: setup 12.24 ps, total 0.0 ps, hold 10.67 ps

   route-16
   clock tree: 75 clock gates split into 466 more copies, by count over 32 registers or reach over 24 um
   eco before: setup -2.96 ps, total -5.0 ps, hold 10.69 ps
   eco after: setup 14.39 ps, total 0.0 ps, hold 6.06 ps

Clock tree by group
-------------------

Insertion at the registers' clock pins on the routed wires (``make clock-groups``), mean and spread in ps:

========================  ======  ==================================  ==================================
group                     corner  trailer-08 (mean, spread)           trailer-10 (mean, spread)         
========================  ======  ==================================  ==================================
clk ports south           SS      625 sinks, 493.3, 60.0              625 sinks, 449.7, 35.8            
clk ports south           FF      625 sinks, 260.3, 36.5              625 sinks, 239.9, 21.4            
clk ports north           SS      203 sinks, 509.7, 73.7              203 sinks, 459.3, 30.7            
clk ports north           FF      203 sinks, 270.4, 34.3              203 sinks, 245.7, 16.2            
clk ports west            SS      576 sinks, 498.0, 43.6              576 sinks, 459.0, 38.0            
clk ports west            FF      576 sinks, 266.1, 23.7              576 sinks, 246.6, 17.7            
clk ports east            SS      576 sinks, 495.7, 35.7              576 sinks, 458.6, 27.8            
clk ports east            FF      576 sinks, 265.2, 17.0              576 sinks, 245.9, 12.8            
clk ports all             SS      1976 sinks, 497.0, 77.3             1976 sinks, 456.0, 41.3           
clk ports all             FF      1976 sinks, 264.4, 41.6             1976 sinks, 244.2, 23.7           
clk banks                 SS      16 sinks, 426.4, 44.5               16 sinks, 395.0, 29.5             
clk banks                 FF      16 sinks, 224.6, 31.7               16 sinks, 210.6, 11.3             
clk register files        SS      9 sinks, 484.2, 29.5                9 sinks, 441.4, 17.7              
clk register files        FF      9 sinks, 255.5, 19.5                9 sinks, 235.5, 12.3              
clk clock gates           SS      1656 sinks, 430.1, 215.7            2263 sinks, 391.7, 123.6          
clk clock gates           FF      1656 sinks, 230.5, 107.4            2263 sinks, 212.1, 64.6           
clk other registers       SS      14109 sinks, 495.5, 80.8            14109 sinks, 453.9, 47.2          
clk other registers       FF      14109 sinks, 263.3, 45.4            14109 sinks, 243.3, 24.8          
clk all registers         SS      16085 sinks, 495.7, 83.3            16085 sinks, 454.2, 47.2          
clk all registers         FF      16085 sinks, 263.4, 46.6            16085 sinks, 243.4, 25.0          
axi_clk ports north       SS      90 sinks, 503.0, 8.8                90 sinks, 447.1, 8.1              
axi_clk ports north       FF      90 sinks, 257.4, 6.4                90 sinks, 231.6, 6.3              
axi_clk ports all         SS      90 sinks, 503.0, 8.8                90 sinks, 447.1, 8.1              
axi_clk ports all         FF      90 sinks, 257.4, 6.4                90 sinks, 231.6, 6.3              
axi_clk clock gates       SS      17 sinks, 451.2, 36.6               17 sinks, 393.1, 36.7             
axi_clk clock gates       FF      17 sinks, 231.4, 20.2               17 sinks, 203.8, 18.5             
axi_clk other registers   SS      41 sinks, 500.5, 8.1                41 sinks, 445.0, 5.7              
axi_clk other registers   FF      41 sinks, 257.2, 4.7                41 sinks, 229.9, 4.5              
axi_clk all registers     SS      131 sinks, 502.2, 11.8              131 sinks, 446.4, 10.7            
axi_clk all registers     FF      131 sinks, 257.3, 6.4               131 sinks, 231.0, 6.7             
========================  ======  ==================================  ==================================

========================  ======  ==================================  ==================================
group                     corner  route-15 (mean, spread)             route-16 (mean, spread)           
========================  ======  ==================================  ==================================
clk ports south           SS      540 sinks, 420.9, 41.5              540 sinks, 404.6, 25.7            
clk ports south           FF      540 sinks, 226.2, 23.0              540 sinks, 219.1, 14.2            
clk ports north           SS      203 sinks, 429.4, 56.9              203 sinks, 406.9, 32.6            
clk ports north           FF      203 sinks, 234.0, 36.6              203 sinks, 220.9, 25.5            
clk ports west            SS      576 sinks, 416.7, 41.2              576 sinks, 413.4, 37.3            
clk ports west            FF      576 sinks, 227.0, 30.6              576 sinks, 228.4, 28.6            
clk ports east            SS      576 sinks, 415.8, 40.8              576 sinks, 412.8, 35.7            
clk ports east            FF      576 sinks, 225.9, 27.1              576 sinks, 227.6, 27.4            
clk ports all             SS      1890 sinks, 419.0, 58.1             1890 sinks, 410.0, 38.0           
clk ports all             FF      1890 sinks, 227.2, 36.6             1890 sinks, 224.7, 31.6           
clk banks                 SS      16 sinks, 356.7, 16.0               16 sinks, 337.8, 30.3             
clk banks                 FF      16 sinks, 195.2, 14.9               16 sinks, 183.3, 25.6             
clk register files        SS      9 sinks, 398.4, 22.2                9 sinks, 386.9, 27.0              
clk register files        FF      9 sinks, 214.0, 10.7                9 sinks, 208.4, 17.5              
clk clock gates           SS      1430 sinks, 356.9, 241.1            1755 sinks, 343.2, 120.4          
clk clock gates           FF      1430 sinks, 196.9, 122.6            1755 sinks, 188.6, 68.1           
clk other registers       SS      10804 sinks, 423.7, 61.0            10804 sinks, 405.9, 58.2          
clk other registers       FF      10804 sinks, 230.2, 37.4            10804 sinks, 219.8, 33.3          
clk all registers         SS      12694 sinks, 423.0, 61.0            12694 sinks, 406.5, 58.2          
clk all registers         FF      12694 sinks, 229.7, 37.4            12694 sinks, 220.5, 33.6          
axi_clk ports north       SS      90 sinks, 413.6, 14.1               90 sinks, 417.0, 6.0              
axi_clk ports north       FF      90 sinks, 214.3, 9.5                90 sinks, 216.2, 4.5              
axi_clk ports all         SS      90 sinks, 413.6, 14.1               90 sinks, 417.0, 6.0              
axi_clk ports all         FF      90 sinks, 214.3, 9.5                90 sinks, 216.2, 4.5              
axi_clk clock gates       SS      17 sinks, 353.8, 79.3               19 sinks, 365.8, 42.4             
axi_clk clock gates       FF      17 sinks, 183.6, 40.6               19 sinks, 189.8, 23.0             
axi_clk other registers   SS      41 sinks, 410.9, 5.9                41 sinks, 417.5, 3.7              
axi_clk other registers   FF      41 sinks, 212.2, 4.2                41 sinks, 215.7, 4.0              
axi_clk all registers     SS      131 sinks, 412.8, 16.0              131 sinks, 417.2, 6.0             
axi_clk all registers     FF      131 sinks, 213.6, 9.9               131 sinks, 216.1, 4.5             
========================  ======  ==================================  ==================================

The gates' own clock now comes later (trailer mean at SS 391.7 against 453.9 at the registers), and the spread
of the gates' arrivals halved in both revisions. The trailer's whole tree came 42 ps earlier and its spread at
SS fell from 83.3 to 47.2 ps.

Results
-------

==============================  ============  ============  ============  ============
figure                          route-15      route-16      trailer-08    trailer-10
==============================  ============  ============  ============  ============
flow setup after ECO, SS        +35.6 ps      +14.4 ps      -45.3 ps      +12.2 ps
flow hold after ECO             +10.5 ps      +6.1 ps       +4.7 ps       +10.7 ps
port registers from the mean    34.4 ps       25.4 ps       53.1 ps       23.2 ps
check-clock-groups              pass          pass          fail          pass
hold buffers (final netlist)    not counted   2,583         not counted   2,898
clock gates (final netlist)     not counted   1,774         not counted   2,280
global route overflow           642           526           745           1,515
router DRC markers              0             0             0             0
placed cells of the rows        47.4%         47.4%         56.5%         56.5%
==============================  ============  ============  ============  ============

Hold buffers between each input port and its first gate (``flow/port_chains.py`` on the final netlist):
``route-16`` ``oe_in`` 230 (longest 7), ``upd_data`` 73 (longest 6); ``trailer-10`` ``oe_in`` 25 (longest 4),
``upd_data`` 60 (longest 6).

The base's flow setup fell from +35.6 to +14.4 ps with the new tree; ``route-15`` is not kept, since
``make flow`` builds one tree for both revisions and the trailer needs this one.

Sign-off's timing on ``trailer-10`` (``signoff run signoff/snap_cycler_trailer.toml --only slack,electrical``
with 4 threads):

.. code-block:: text

   PASS  electrical
   PASS  slack        36 of 36 items passed, 511 s
   figures: period_ns=0.851 setup_slack_ns=0.010548 hold_slack_ns=0.010391

The whole sign-offs of ``route-16`` and ``trailer-10`` are recorded in ``signoff-06`` and ``signoff-07``.

Global-route overflow
---------------------

``make congestion-map REVISION=trailer`` (``flow/congestion_map.py``) sums the first global route's overflow
(``congestion.rpt``) by floorplan region and draws it in ``runs/congestion_trailer.png``, which that target
generated from the layout of ``trailer-10`` (rebuilt by ``make flow REVISION=trailer`` at commit 2fe0dec with a
byte-identical DEF). By layer, the router's own report gives M6 885 tracks, M4 441, M2 185 and M3 4.

.. code-block:: text

   region                            overflow   share  horizontal  vertical
   over the banks                         656   43.3%         656         0
   central band                           575   38.0%         572         3
   macro keep-outs and pin edges          281   18.5%         280         1
   north channels                           3    0.2%           3         0
   all                                   1515  100.0% in 1290 gcell edges

The overflow lies in three places: on M6 over the north tier's banks of channels 1 and 2 (M6 is the only
horizontal signal layer over the banks), in the central band between x = 75 and 170 um, and along the north
edge at x = 107 to 111 um, where the update port's pins stand 0.192 um apart. The base's 526 lie mostly at the
south edge under the ``snap_data`` pins and over the south banks of channel 2. Signal nets make up 98.5% of the
nets listed on the congested edges; clock nets, gated ones included, make up 1.5%, and clock gate enables 0.7%.
The same tree change that took the trailer from 745 to 1,515 took the base from 642 to 526, so the copied gates
alone do not explain the rise, and its cause in the trailer's placement has not been established. Detailed
routing ended with no DRC marker in both.

The thinnest setup path of ``signoff-07`` runs from ``snap_ready`` (south-east corner, x = 244.8 um) up
channel 3 to the packer's enable logic in the band (y = 87 um) and back down to a clock gate of the packer's
output registers at the south edge (``clockgate$_1355`` at x = 151.8, y = 7.3 um in the flow's report, +13.7 ps;
``clockgate$_1283`` +10.5 ps in sign-off). Every net of it was routed at its half-perimeter length or within
5.1 um of it (``snap_ready`` 29.5 um, the longest 57.5 um against 56.4), so routing made no detour around the
congested band. Its slack is set by the placement of the enable logic in the band and by the gate's early
clock (348 ps against the 484 ps reference of the port budget), not by the overflow.

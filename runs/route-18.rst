Base layers of release 1.2
==========================

Runs ``route-18`` (base) and ``trailer-12`` (trailer): ``make flow`` and ``make flow REVISION=trailer`` with 8
threads on commit 817d357. Against ``route-17`` and ``trailer-11`` the RTL gains ``METAL_ID`` (0x01C, four bits
from tie cells, reading 0), and the flow gains the spare-cell stage between placement repair and the clock
trees (Floorplan, Spare cells). These layouts are the base layers of release 1.2: a later functional change
must go in through the metal and via layers alone.

How the spare plan came to its form
-----------------------------------

The first plan gave clusters by region area alone, a tenth near the port registers and a twentieth on the
bus. Its floorplan check found logic up to 48 um from the nearest spare flip-flop, at the east end of the band
and along the north edge. Clusters were then added at the farthest logic until every cell lay within 25 um,
which took the base to 2.05% of the cell area, over the plan's 2% (``route-18-pre1``; its trailer, ``trailer-12-pre1``, also failed the clock group check with port registers 69.1 ps from the mean). The final plan takes the total from the
share (1.8%) and gives it first to the port registers and the bus, then to reach, and only the rest by area.

That version's base layout (``route-18-pre2``) missed the port-register target at the slow corner by 2.3 ps (44.8 ps from the
mean against 42.55). Its "port" clusters had been placed by the register's place against the middle of the
die, so five of the eight north clusters stood in the band beside the snapshot registers, and the walk from
a port through an inverter and a port buffer was not followed, so no register of the south pins was found at
all. The port registers now go with the edge of their pin, through up to two buffers or inverters, and the bus
with the west and east pins; the clusters move 8 um toward the middle. The base's spread fell to 19.4 ps:

.. code-block:: text

   spares: 3169 port registers: 1304 north, 789 south, 1076 on the pass-through bus
   spares: 43 clusters for reach, farthest logic 26.3 um from a cluster
   spares: 54 clusters (north_ports, 5, south_ports, 3, pass_bus, 3, band, 13, channel_2, 8, channel_4, 6, channel_1, 6, channel_3, 10)
   spares: 1462 cells, 176.5 um2, 1.91% of 9258.8 um2 of standard cells; largest move 3.1 um

Results
-------

==============================  ============  ============  ============  ============
figure                          route-17      route-18      trailer-11    trailer-12
==============================  ============  ============  ============  ============
flow setup before ECO, SS       +1.9 ps       -17.6 ps      +12.0 ps      +9.4 ps
flow setup after ECO, SS        +23.7 ps      +16.4 ps      +12.0 ps      +15.1 ps
flow hold after ECO             +9.8 ps       +10.1 ps      +10.1 ps      +10.3 ps
port registers from the mean    25.7 ps       19.4 ps       19.8 ps       24.1 ps
macro clock pins, worst         16.7 ps       25.3 ps       17.0 ps       24.2 ps
clock gates split               67 into 450   84 into 430   82 into 940   106 into 889
global route overflow           421           684           595           1,553
router DRC markers              0             0             0             0
cells (no taps or fill)         62,265        64,861        73,395        72,794
of them spare cells             -             1,462         -             1,732
SLVT share of the cells         18.5%         16.7%         19.4%         17.2%
==============================  ============  ============  ============  ============

The spare cells count the four open ``METAL_ID`` tie cells (``metal_id_alt_*``). The trailer's hold after the
ECO's repair was +0.7 ps, and the useful-skew step brought it to +10.3 ps. The final DEFs have sha256 beginning
9a0d8d450a2095b1 (``route-18``) and 74573b5c3899d426 (``trailer-12``).

Sign-off's timing and structure of both layouts (``signoff run <revision>.toml --only
slack,electrical,structure,placement`` with 4 threads, out folders ``q_base`` and ``q_trailer``):

.. code-block:: text

   base     setup/func/SS  0.03202 ns   u_axi_regs.cfg_stride[4]$_DFFE_PP_/QN to u_walk_ctrl.pointer[4]$_DFFE_PP_/D
            hold/func/FF   0.010056 ns  u_walk_ctrl.next_phase[0]$_DFFE_PP_/QN to u_walk_ctrl.current_instrument[4]$_DFFE_PP_/SI
   trailer  setup/func/SS  0.024052 ns  u_delta_queue.write_position[0]$_DFFE_PP_/QN to u_queue_m4.u_macro/ren_in
            hold/func/FF   0.007943 ns  upd_data[79] to u_upd_port.spare_data[79]$_DFFE_PP_/D
   PASS  structure    7 of 7 items passed (both; no exception listed for the spares)

Checks
------

``make check-floorplan`` passed on both layouts (446 checks), with these spare figures:

.. code-block:: text

   spares: 1458 cells, 176.4 um2, 1.90% of 9288.6 um2 of placed cells; utilization 51.4% without spares, 52.3% with; reach 27.8 um
   spares: 1728 cells, 209.0 um2, 1.90% of 10993.3 um2 of placed cells; utilization 60.8% without spares, 62.0% with; reach 23.9 um

It was seen to fail on the three faulty copies of ``route-18``'s placed DEF that
``tests/cases/floorplan_mutations.py`` writes, run by hand:

.. code-block:: text

   turned_bank   FAIL bank u_bank_g0_k0.u_macro does not face a partner's pins across a channel of 18.0 um
   moved_pin     FAIL 1 pins off their side or layer, first ['oe_in[0] on north M5']
   untied_spare  FAIL 1 spare inputs not on a tie-low cell of their cluster, first ['spare_c0_nand2x1_0/A']

The clock group check (``make check-clock-groups``) passed on both, with the figures of the table.

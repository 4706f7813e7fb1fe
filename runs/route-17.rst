Both revisions on the RTL of release 1.1
========================================

Runs ``route-17`` (base) and ``trailer-11`` (trailer): ``make flow`` and ``make flow REVISION=trailer`` with 8
threads, on the RTL of commit 36e45f8 and the flow of commit 4849014. The RTL changed in the bank engines and
the walker for two defects that the workload over several seeds brought out (Verification, Sustained
workload): an engine refused an update of a queued word while its head waited for the walker, and a yield to
a full engine could cost the walker three cycles. The flow is that of ``route-16`` and ``trailer-10`` but for
one line of the ECO.

What the RTL change moved
-------------------------

The first form of the merge fix (commit 4642925) let the walker's read decision into every engine's room and
merge logic. The trailer flow (run ``trailer-11-pre``) then read setup -43.1 ps before its ECO, 25 of 45
failing ends running from ``u_walk_ctrl.current_instrument[0]`` through the read decision into clock gates of
the engines' entries. The base flow on that RTL (``route-17-pre``) closed at +5.0 ps and was superseded:

.. code-block:: text

   605 endpoints read, 45 failing, worst -43.1 ps, total -554.6 ps
          25    -43.1     -293.4  u_walk_ctrl -> top
           6    -28.6      -97.2  u_walk_datapath.g_lane[*].u_lane -> u_snap_packer
           4    -27.8      -62.2  u_walk_ctrl -> g_engine[*].u_engine

Commit 36e45f8 writes a full head alone only while the walker's group hold, a register, is low, so an engine's
room and merges follow from registers again. The same run also stopped in its ECO (``RSZ-3003``): the crossing
balance asked for an added ``axi_clk`` root delay buffer for the first time, on the port net, which the tree
step leaves untouchable. Commit 4849014 frees the net for the insertion and marks it again after.

Results
-------

==============================  ============  ============  ============  ============
figure                          route-16      route-17      trailer-10    trailer-11
==============================  ============  ============  ============  ============
flow setup before ECO, SS       -3.0 ps       +1.9 ps       +6.2 ps       +12.0 ps
flow setup after ECO, SS        +14.4 ps      +23.7 ps      +12.2 ps      +12.0 ps
flow hold after ECO             +6.1 ps       +9.8 ps       +10.7 ps      +10.1 ps
port registers from the mean    25.4 ps       25.7 ps       23.2 ps       19.8 ps
macro clock pins, worst         18.7 ps       16.7 ps       17.4 ps       17.0 ps
clock gates split               75 into 466   67 into 450   78 into 861   82 into 940
global route overflow           526           421           1,515         595
router DRC markers              0             0             0             0
cells (no taps or fill)         63,331        62,265        73,756        73,395
SLVT share of the cells         14.4%         18.5%         17.7%         19.4%
==============================  ============  ============  ============  ============

The port registers' spread and the macro clock pins are the slow corner's, from ``make check-clock-groups``.
The SLVT shares come from ``make vt-share-final`` on each final DEF. The final DEFs have sha256 beginning
08602b89ce7a89aa (``route-17``) and 1b99a1c0e139aac6 (``trailer-11``).

The trailer's overflow fell from 1,515 to 595 with the RTL change alone. By region (``make congestion-map``)
it lies over the banks on M6 (337), at the macros' keep-outs and pin edges (131) and in the central band (126);
the base's 421 lie in the same places (207, 96 and 117). The rise in ``trailer-10`` was therefore a property of
that placement rather than of the copied clock gates, as its record suspected.

Sign-off's timing of both layouts (``signoff run <revision>.toml --only slack,electrical`` with 4 threads, in
the work tree of commit 825ae40):

.. code-block:: text

   route-17    PASS  electrical, slack (36 of 36)   setup_slack_ns=0.029505 hold_slack_ns=0.008531
   trailer-11  PASS  electrical, slack (36 of 36)   setup_slack_ns=0.021047 hold_slack_ns=0.009961

The whole sign-offs of these layouts are recorded in the record of release 1.1.

Placed timing
=============

Run ``place-01``, commit 6e85d1b, ``make place`` and ``make timing-triage``. The layout was the placed
database after scan swap, stitching and the flow's setup repair on ideal clocks. Timing is that of
functional mode at the slow corner, with scan flops, 5% derates (10% on the macros), 25 ps of setup
uncertainty and the port budgets of the constraints, on wires estimated from the placement.

=============================  =========  ==========  =========
placed database                WNS (ps)   TNS (ps)    failing
=============================  =========  ==========  =========
before setup repair            -169.9     -13,452
after setup repair             -57.2      -1,567      78
=============================  =========  ==========  =========

``flow/timing_triage.py`` grouped the failing endpoints by the units at both ends:

.. code-block:: text

   2327 endpoints read, 78 failing, worst -57.2 ps, total -1566.5 ps

   endpoints    worst      total  start unit -> end unit
          45    -57.2     -992.8  u_drain -> g_engine[*].u_engine
           4    -56.4     -154.1  u_steer -> g_engine[*].u_engine
           6    -33.2     -130.9  u_walk_ctrl -> u_walk_ctrl
          15    -21.5     -130.5  u_upd_port -> u_walk_ctrl
           5    -32.8     -117.5  u_drain -> u_queue_m*
           2    -32.4      -38.2  g_engine[*].u_engine -> g_engine[*].u_engine
           1     -2.5       -2.5  u_drain -> u_drain

   worst paths
     -57.2  u_drain.stage0_instrument[2]$_DFFE_PP_ -> g_engine[6].u_engine.request$_DFF_P_
     -56.4  u_steer.head_address[0]$_DFFE_PP_ -> g_engine[13].u_engine.request$_DFF_P_

The dispatch from the drain and the steer into the sixteen engines dominated: one register in the band fans
out to an engine in every channel, up to 110 um away, through the engines' merge compare. Commit a7bda2a
then shortened the paths into the engines and the sequence memory in the RTL, and the routed timing of run
``route-02`` no longer shows that group.

The SLVT share of the placed layout was 18.3% and ``flow/check_floorplan.py`` passed.

First synthesis of the RTL
==========================

Run ``synth-01``, commit 30a5e06, ``make synth`` with 8 threads. The RTL was the first that ``design.json``
listed in full. Synthesis ran at the slow corner against the functional-mode constraints, with registers kept
as written and clock gating on ``ICGx1_ASAP7_75t_R``.

.. code-block:: text

   vt_share: 48724 cells  SLVT 7857  LVT 5054  RVT 35813  SLVT 16.1% (limit 35%)

Synthesis reported 48,749 cells, 12,746 of them registers, and 32,244.3 um2, and estimated from a model of
the layout that the 851 ps clock was missed by 164 ps, on a path from the walker datapath's lane stage to a
lane record. It gated 6,513 register bits with 1,187 clock gates. The tool's own lines are kept with the
tools (``tools/logs/synth-01.txt``).

The area includes the 25 macros (24,999.7 um2), so the standard cells took 7,245 um2 before the scan swap
and 8,682 um2 after it.

Cells by unit
-------------

The flat netlist keeps the unit only in register names, so the first table counts registers by unit. The
second comes from the same synthesis kept by module (``make synth-by-module``) on the RTL of commit
a1739d2, whose flat build gave 46,431 cells and 12,825 registers.

==========================  =========  ==========================  ======================
unit                        registers  module (kept build)         cells (kept build)
==========================  =========  ==========================  ======================
bank engines (16)           5,936      ``bank_engine``             16 x 1,752
packer                      3,200      ``snap_packer``             8,723
pass-through                1,152      ``oe_pass``                 2,304
walker datapath             1,069      ``walk_datapath``, muxes,   447, 4 x 331,
                                       lanes                       8 x about 232
delta queue                 291        ``delta_queue``             746
walker control              260        ``walk_ctrl``               1,040
drain                       207        ``drain``                   1,766
ingest port                 173        ``upd_port``                481
AXI registers               128        ``axi_regs``                482
sequence memory             110        ``seq_base_mem``            486
steer                       108        ``steer``                   472
event counters              96         ``event_counters``          455
init sweep                  10         ``init_sweep``              47
reset synchronizers         4          ``reset_sync`` (2)          7 each
==========================  =========  ==========================  ======================

The kept build totals 48,796 cells. The count is well below the 80,000 placed instances that the plan
estimated: placement, the clock trees and repair brought the base to 61,994 cells and 5,628 taps in run
``route-02``.

SLVT share
----------

``flow/vt_share.py`` runs after every synthesis and fails above 35%. It was seen to fail on
``tests/cases/vt_share_over.v``, a netlist of four cells of which two are SLVT:

.. code-block:: text

   $ python3 flow/vt_share.py tests/cases/vt_share_over.v
   vt_share: 4 cells  SLVT 2  LVT 1  RVT 1  SLVT 50.0% (limit 35%)
   vt_share: FAIL, SLVT share over the limit
   exit 1

A missing netlist ends it with an error as well. The routed layout of run ``route-02`` holds 17.7% SLVT.

Not checked here
----------------

The slack above is the synthesis tool's estimate of the layout, not a timing of one. The clock was later met by the
estimate after the RTL shortened the walker and engine paths (46,431 cells, met with 1 ps to spare).

metal-01: metal-only change of the pass number
==============================================

Runs ``metal-01`` (base) and ``metal-trailer-01`` (trailer) build the pass number and ``METAL_ID`` 1 on the
base layers of record, ``route-18`` and ``trailer-12``, with ``make metal-eco`` (``flow/metal_eco.tcl``, four
threads) at commit ``e3ffd74``. The stage changes connections only. Its DEF files have the sha256 prefixes
``26753f6ffb0f832c`` (base) and ``8fc66f99cbe603ab`` (trailer), and a second run of the trailer stage gave the same
bytes. Commit ``2cd36d3`` merged the script's copies of its distance helper, and both stages then rebuilt
the same bytes.

========================================  ==========================  ==========================
figure                                    base (``metal-01``)         trailer (``metal-trailer-01``)
========================================  ==========================  ==========================
spare cells taken (with the long-net       140 (6)                     142 (7)
buffers)
nets changed by the stage                 285                         283
router markers                            0                           0
stage's slow setup, before and after      16.4 ps, 16.5 ps            15.1 ps, 15.1 ps
stage's fast hold, before and after       10.1 ps, 10.2 ps            10.1 ps, 10.5 ps
sign-off setup (SS), base layers, after   +32.0 ps, +30.2 ps          +24.1 ps, +23.9 ps
sign-off hold (FF), base layers, after    +10.1 ps, +9.8 ps           +7.9 ps, +7.9 ps
frozen: added, removed, resized, moved    1, 1, 0, 0                  1, 1, 0, 0
frozen: nets rerouted                     347                         309
layers with changed wires                 M2 to M7                    M2 to M7
========================================  ==========================  ==========================

The sign-off figures after the change come from ``--only`` runs of the metal revisions' configurations
``signoff-14`` and ``signoff-15`` (``frozen, equiv, structure, slack, electrical``, out folders ``eco_base_d`` and ``eco_trailer_b``), all
passed. The figures of the base layers are ``signoff-11`` and ``signoff-12``. Frozen holds base layers, pins,
pin order, outline and the wires of M8 and M9 unchanged. Its one cell added and one removed match the two tie
cells of ``METAL_ID`` bit 0, one of which lost its only connection and the other gained one: a tie cell has no
input, so a netlist comparison sees it appear and vanish, while the placement items find both in place.

The own checks of both metal revisions passed (``make eco-checks``): four-state reset of the patched RTL and its
synthesis, scan flush through the chains with the 24 new flops (12,853 and 16,244 flops in 16 chains), crossing
balance (base 0.4 ps SS and 10.6 ps FF, trailer 8.2 ps SS and 28.2 ps FF, of 30), SLVT share (16.7% and 17.2%),
clock groups (port registers within 19.4 ps and 24.3 ps of the mean at SS, macros within 25.4 ps and 24.3 ps of
their targets) and, for the trailer, the macro places of ``route-18``.

How it closed
-------------

The first form of the script (before this run) met the slow corner at -555 ps, with the match logic spread over
the die. Built around the registers it joins, it reached -5.1 ps. The attempts of this run, each read from the
worst paths of the stage's report, then went as follows.

=======  ==========  ==============================================================================
attempt  slow setup  worst path and the change that followed
=======  ==========  ==============================================================================
1        -4.5 ps     ``pipe_kind[0]`` to ``held[72]``: the header bit's OR stood 47 um from its flop,
                     an ``AO22x1`` at 138 ps slew behind two hold buffers. The OR took the place of the
                     last hold buffer of each held bit
2        -4.0 ps     ``core_reset`` to ``snap_valid``: the reset's own net carried the new gates. The
                     reset is taken from its buffer tree
3        -37.4 ps    every register taken from its nearest tree copy: the generation arrived late
                     through a deep copy. Only the reset and ``current_valid`` are taken so
4        -26.0 ps    the count's reset from a deep copy. Copies are limited to the first two stages
5        +3.0 ps     ``current_valid`` into the walker: ``current_valid`` joins the reset's rule
6        +5.3 ps     ``next_instrument[6]``: its buffer stood 36 um away because the nearest cluster's
                     buffers were taken. An AND2 or OR2 with joined inputs serves as a buffer
7        +6.4 ps     the generation into ``pending_sched``: a buffer beside the generation register
8        +15.1 ps    base met; trailer at +5.8 ps on ``pack_ready``: a buffer beside it (both revisions)
9        +16.5 ps    base and trailer (+14.8 ps) met the stage; sign-off's electrical check then failed
                     on 12 and 6 pins over the 320 ps slew limit (``eco_base_b``, ``eco_trailer_a``)
10       +16.5 ps    first long-net rule (x1 and x2 drivers, reach over 30 um) put 25 buffers on the
                     match path: -19.9 ps base, -81.5 ps trailer
11       +16.5 ps    x1 drivers whose pins span over 60 um: base +16.5 ps, trailer +15.1 ps, no slew
                     or capacitance miss. This is ``metal-01``
=======  ==========  ==============================================================================

Attempts 1 to 10 are superseded layouts of the same stage. Sign-off judged three of them in part with
``--only`` runs: ``eco_base_a`` (attempt 8, setup +28.4 ps, equiv and rtl passed), ``eco_base_b`` and
``eco_trailer_a`` (attempt 9). ``eco_base_a`` also showed that the frozen table could not hold M1: the change
reaches the cells' pins through new vias that sign-off counts on M1 (264 of them), so the table holds M8 and M9
only.

Further sign-off of the trailer's metal revision
------------------------------------------------

``signoff-16`` ran every other check of ``snap_cycler-eco-trailer`` but the per-port timing audit (clocks, sdc,
constrained, exceptions) and the record, with ``--only`` (out folder ``eco_trailer_c``, 4,932 s): 20 passed,
antenna not applicable.

::

    PASS  bench        16 of 16 items passed, 1292 s
    PASS  coverage     3 of 3 items passed, 3044 s
    PASS  ir           2 of 2 items passed, 3354 s
    PASS  rtl          7 of 7 items passed, 3538 s
    PASS  gatesim      24 of 24 items passed, 3853 s
    PASS  drc          3 of 3 items passed, 4770 s
    PASS  mutants      2 of 2 items passed, 4932 s
    PASS  goals        5 of 5 items passed, 0 s

Coverage of the patched RTL is 97.9% of lines and 97.9% of branches, mutants 26 of 30 and 18 of 20, the static
drop 1.351% on ``VDD`` and 1.223% on ``VSS``, power 199.1 mW, and the goals hold (ingest rate 1, full book 9
beats, with its trailer 10). With ``signoff-15``, every check of the trailer's metal revision has passed in
part runs but the per-port timing audit.

Whole sign-off of the base's metal revision
-------------------------------------------

``signoff-17``, ``make signoff-eco REVISION=base RECORD=1 THREADS=8`` on ``metal-01`` from a clean clone of
commit ``7605cf0`` (before the run's own record), gave SIGNOFF PASS in 10,426 s: 29 checks passed, antenna,
rebuilt, levels and faults not applicable, and 20 figures written to ``runs/signoff.csv`` under
``snap_cycler-eco``.

::

    PASS  frozen       6 of 6 items passed, 548 s
    PASS  sdc          23 of 23 items passed, 10426 s
    SIGNOFF PASS snap_cycler-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +30.2 ps and hold +9.8 ps, as in ``signoff-14``; port registers within 20.7 ps of the mean at SS;
coverage of the patched RTL 98.2% of lines and 98.3% of branches; mutants 27 of 30 and 18 of 20; static drop
1.481% on ``VDD``; 196.7 mW. ``make eco-handoff REVISION=base`` then built the hand-off set of the metal revision
in ``build/handoff/metal_base`` with this run's drop report.

Not run here
------------

The trailer's metal revision has no whole run yet (its part runs ``signoff-15`` and ``signoff-16`` leave out the
per-port timing audit and the record), neither metal revision has a run under ``--release``, and the trailer's
hand-off set lacks its drop report, which comes from that whole run.

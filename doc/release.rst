Release 1.1
===========

Release 1.1 of the snapshot cycler holds both revisions of the block, the base and the trailer revision, in
the outline of 249.75 x 199.80 um with the same pins, pin order and macro places as release 1.0. Both revisions
are signed off under the release bars. The RTL is that of commit 36e45f8, the layouts are ``route-17`` and
``trailer-11``, built by the flow of commit 4849014, and the release runs ran inside one ``make signoff
RELEASE=1`` from a clean checkout of commit 8ea33fc (run record Release 1.1: release runs and make signoff
from a clean checkout).

Sign-off
--------

Release runs (``signoff run --release``, which fails on any open item and compares the figures with
``runs/signoff.csv``):

========  ==============  =======================  =====================================================
revision  layout run      release run              verdict
========  ==============  =======================  =====================================================
base      ``route-17``    ``release-1.1-base``     SIGNOFF PASS, 29 checks passed (record matched), 5 not
                                                   applicable
trailer   ``trailer-11``  ``release-1.1-trailer``  SIGNOFF PASS, 30 checks passed (record matched), 4 not
                                                   applicable
========  ==============  =======================  =====================================================

The base's recorded figures come from its whole sign-off ``signoff-08`` of the same layout (SIGNOFF PASS, 28
checks passed), and the trailer's from ``signoff-10``, which ran with ``--record`` the nine checks that give
recorded figures. Only a SIGNOFF PASS of the sign-off command counts as signed off.

==================================  ==============================  ==============================
figure                              base, ``release-1.1-base``      trailer, ``release-1.1-trailer``
==================================  ==============================  ==============================
setup, func, SS                     +29.5 ps                        +21.0 ps
hold, FF                            +8.5 ps                         +10.0 ps
port registers of ``clk``, SS       28.6 ps of 42.55                22.2 ps of 42.55
static drop, ``VDD`` / ``VSS``      1.262% / 1.098%                 1.494% / 1.309%
power, workload, TT                 196.4 mW                        199.8 mW
coverage, lines / branches          97.3% / 97.9%                   97.1% / 97.5%
mutants, all / control              27 of 30 / 18 of 20             26 of 30 / 18 of 20
full book, header to last beat      9 cycles                        9 cycles (10 with its trailer)
==================================  ==============================  ==============================

Contents
--------

Each revision is delivered by ``make handoff`` (``REVISION=trailer`` for the trailer) into
``build/handoff/<revision>/``, with the items listed for release 1.0 below and a capture-mode SDC beside the
functional and shift-mode ones. Both sets were built by ``make handoff`` and ``make handoff REVISION=trailer`` in the clean
clone of the release runs (commit 1646ac5, 8 threads), from the layouts that ``make signoff`` had just built;
their DEFs are byte-identical to those of ``route-17`` and ``trailer-11``, and the views check passed on both.
The capture mode's worst hold is +9.6 ps (base) and +10.1 ps (trailer) at FF.

Since release 1.0
-----------------

* The bank engines and the walker changed for two defects that the workload brought out once it was run with
  eight seeds: an engine refused an update of a word that its head held while the walker read the group
  (commit 4642925, seed 3), and a yield to a full engine could cost the walker three cycles (commit 36e45f8).
  Both revisions were laid out again (``route-17``, ``trailer-11``, flow of commit 4849014).
* The interface specification gives the cycles of a walk's start and the trailer's drain range in port cycles,
  and the testbench holds both exactly where the ports allow. The workload runs seeds 1 to 8 in the sustained
  traffic class that the specification now states. The trailer revision's mutant check passes, and its pending
  row was removed.
* The project's own equivalence proofs were removed, since sign-off's ``rtl`` and ``equiv`` checks prove the
  final netlist.
* The hand-off adds a capture-mode SDC and its timing report.
* The note of what the trailer revision changes is generated again, from ``release-1.1-base`` and
  ``release-1.1-trailer``.

Open items
----------

* The trailer's recorded figures come from a run of the nine checks that give them, not from a whole run with
  ``--record``; the release run compared them.
* The block's constraints take ``clk`` and ``axi_clk`` as exactly aligned at the pins, with no alignment
  error; the chip must time the crossing paths with its own error.
* Scan capture is timed by neither sign-off mode; the hand-off's capture mode gives its hold (+9.6 ps on
  ``route-17``, +10.1 ps on ``trailer-11``, at FF) as an own figure.
* The macros have typical-only timing and power views, so every figure that rests on them is an estimate.
* The specification's worst-case snapshot assumes that a yield to a full engine costs the walker two cycles;
  no check at the ports holds it.
* The trailer revision follows the revised feed specification. If that specification is not approved, the base
  revision ships alone.

Release 1.0
-----------

Release 1.0 is superseded by release 1.1 above; this section is kept as it was released.

Release 1.0 of the snapshot cycler holds both revisions of the block, the base and the trailer revision, in one
outline of 249.75 x 199.80 um with the same pins, pin order and macro places. The RTL was frozen at commit
97ce4b7 with ``LANES`` = 8; since then the trailer revision's walker changed for a setup miss (commit 5ed27b2)
and the bank engine for a failing bench run (commit 2a396d3). The layouts are built by the flow of commit
49dc19f. The release runs of the sign-off command ran at commit c145e4b.

Contents
~~~~~~~~

Each revision is delivered by ``make handoff`` (``REVISION=trailer`` for the trailer) into
``build/handoff/<revision>/``, from the layout of the run named for it below. Each set stands alone.

==============================  ==========================================================================
item                            contents
==============================  ==========================================================================
routed database                 the final database of the layout
GDS                             the merged layout, macros included
netlist                         the routed gate-level netlist, scan chains stitched
SPEF                            the extracted parasitics, one file per process corner (the kit's extraction
                                rules hold one RC corner)
SDC                             the functional and shift-mode constraints as the chip reads them
LEF                             the abstract: outline, pins, obstructions and the M9 supply straps
Liberty                         timing views at SS, TT and FF, functional mode, each written with one
                                corner loaded
timing report                   setup and hold per mode and corner, worst paths per clock group and the
                                port budgets
IR report                       the worst static drop per rail and corner and where it lies
==============================  ==========================================================================

Both sets were built by ``make handoff`` and ``make handoff REVISION=trailer`` from a clean checkout of commit
0d98899 with 8 threads; the DEF of each came out byte-identical to that of ``route-16`` and ``trailer-10``, and
the views check passed on both.

The ports, the port budgets, the clocks, the resets and what the chip must supply are given in the Integration
notes. What the trailer revision changes against the base is in Trailer revision against the base, generated
from both sign-off reports.

Sign-off
~~~~~~~~

========  ==============  ==============  ===========================================================
revision  layout run      sign-off run    verdict
========  ==============  ==============  ===========================================================
base      ``route-16``    ``signoff-06``  SIGNOFF PASS (28 checks passed, 6 not applicable)
trailer   ``trailer-10``  ``signoff-07``  SIGNOFF OPEN, not signed off: 28 checks passed, mutants open
========  ==============  ==============  ===========================================================

Release runs (``signoff run --release``, which fails on any open item):

========  ===================  =========================================================================
revision  run                  verdict
========  ===================  =========================================================================
base      ``release-base``     |release_base|
trailer   ``release-trailer``  |release_trailer|
========  ===================  =========================================================================

Only a SIGNOFF PASS of the sign-off command counts as signed off. The base revision is signed off. The
trailer revision is delivered from its best routed database, ``trailer-10``, and is not signed off.

What 1.0 holds
~~~~~~~~~~~~~~

* The base revision, signed off in ``signoff-06``: setup +26.0 ps at SS, hold +7.7 ps at FF, port registers
  within 27.7 ps of the mean at SS, drop 1.911% on ``VDD``, 26 of 30 mutants caught.
* The trailer revision in the base's outline, pins and macro places: every check of ``signoff-07`` passes but
  the mutant bar; setup +10.5 ps, hold +10.4 ps, drop 1.418% on ``VDD``, a full book with its trailer in 10
  cycles.
* Both revisions' hand-off sets and their views check, which also holds the two abstracts' pins and the
  macros' places equal.
* The note of what the trailer revision changes, generated by ``make drop-note`` from ``signoff-06`` and
  ``signoff-07``.

Open items
~~~~~~~~~~

* Trailer revision, mutants: 24 of 30 caught against a bar of 26. No check that the specification supports
  sees the survivors (Verification, Mutants on the trailer revision).
* The project's own proof of the routed database against the RTL is undecided since the tree step copies clock
  gates; the placed database proves equal and sign-off's equivalence check passes on both final layouts.
* ``make signoff`` from a clean checkout, which rebuilds both revisions and runs both whole sign-offs in turn,
  was not run end to end for this release; its steps were run one by one: ``make flow`` for each revision,
  the two whole sign-offs in clean work trees of the commits named above, and each own check of
  ``make signoff`` on both final layouts (four-state reset, scan flush, floorplan, crossing balance, SLVT share,
  clock groups, and the macro match of the trailer against the base), all of which passed.
* The block's constraints take ``clk`` and ``axi_clk`` as exactly aligned at the pins, with no alignment
  error; the chip must time the crossing paths with its own error.
* Scan capture, with ``test_mode`` high and ``scan_en`` low, is timed by neither sign-off mode.
* The macros have typical-only timing and power views, so every figure that rests on them is an estimate.
* The specification's walk-schedule figure for one group (eight of nine cycles with a one-instrument
  schedule) holds only for a stride of 4; the bench sees a header every 14 cycles with one instrument.
* The trailer revision follows the revised feed specification. If that specification is not approved, the base
  revision ships alone.

.. |release_base| replace:: SIGNOFF PASS, 29 checks passed (the record check too), 5 not applicable
.. |release_trailer| replace:: SIGNOFF FAIL: 29 checks passed (the record check too); mutants failed on the open item (24 of 30)

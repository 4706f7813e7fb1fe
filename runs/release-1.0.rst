Release runs of 1.0
===================

Runs ``release-base`` and ``release-trailer``: ``signoff run signoff/<revision>.toml -j 8 --release`` in a
clean work tree of commit c145e4b, one after the other, with the final views of ``route-16`` and
``trailer-10`` and their synthesized netlists copied into that tree's ``build/`` (and, for the trailer's frozen
check, the base's final DEF). The release bars fail any open item, and the record check compares the main
figures with ``runs/signoff.csv`` as ``signoff-06`` and ``signoff-07`` wrote it.

Base
----

.. code-block:: text

   PASS  lock placement size design grid structure crossings equiv lvs parasitics electrical rtl slack
         corners bench coverage macros power routing ir gatesim drc mutants exceptions clocks constrained sdc
         goals record
   N/A   rebuilt, frozen, antenna, levels, faults
   SIGNOFF PASS snap_cycler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check found every figure within its band of the recorded one (for example ``bench_cycles`` 17,831
against 17,831). The base revision is signed off under the release bars.

Hand-off from a clean checkout
------------------------------

``make handoff`` and ``make handoff REVISION=trailer`` in a fresh clone of commit 0d98899 with 8 threads built
both revisions from synthesis to the hand-off sets. The final DEFs equal those of ``route-16`` and
``trailer-10`` byte for byte (sha256 ca2d0b2c430c3009... and dab3ff7275facbff...), and the views check passed
on both, including the trailer's match of pins and macro places against the base.

Trailer
-------

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1311 s
         fail all: 80 % (at least 85), 24 of 30 caught [open: the trailer bench catches 24 of 30 mutants ...]
   N/A   rebuilt, antenna, levels, faults
   SIGNOFF FAIL snap_cycler-trailer (not signed off): 29 passed; failed: mutants;
         not applicable: antenna, rebuilt, levels, faults

Under the release bars the open mutant item fails, as it must; every other check passed, the record check
included. The trailer revision is not signed off and is delivered from its best routed database,
``trailer-10``.

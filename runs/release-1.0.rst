=====================
guntur-crc release 1.0
=====================

Release 1.0 is commit 6d323ba. It was built from a clean checkout with an empty build folder,
on 15 cores, with the flow's thread counts as committed (tile stages 4 threads, tile routing
6, block 8).

Procedure
=========

``make signoff SIGNOFF_FLAGS=--release`` was started at 18:48. It built both levels to GDS,
the slew ECO stage included, and the views, but its two sign-off calls stopped at once with::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with the recorded ones, so recording and releasing cannot
share a run. The Makefile now has ``make release`` for the release bars, run after
``make signoff`` (commit a44bec5). The rest of the release was run by hand in the same build:

#. ``signoff run signoff/crc_tile.toml --record``, then ``--release``
#. ``signoff run signoff/guntur_crc.toml --record``, with ``make scan-shift fourstate-final``
   beside it
#. ``make flat-timing targets``, with ``signoff run signoff/guntur_crc.toml --release --out
   build/signoff-release/guntur_crc`` beside it

The first block record ran while the tile's release run was emptying and refilling
``build/signoff/crc_tile``, so it found no tile run for the tile's GDS and no tile power: it
gave SIGNOFF FAIL on ``levels`` with 12.1 mW of power. It was run again once the tile's folder
was complete.

Stage times
===========

==========================================  ===========
stage                                       wall clock
==========================================  ===========
tile synthesis                              4 min
tile floorplan to global route              20 min
tile detailed route                         30 min
tile fill, final report, GDS and views      7 min
block synthesis                             4 min
block floorplan and placement               16 min
block clock tree and global route           19 min
block detailed route and slew ECO           67 min
block final report, GDS and views           15 min
tile sign-off, record and release           2 x 13 min
block sign-off                              38 min
scan shift and four-state runs              45 min
==========================================  ===========

The stages' databases equal those of the working build that made the README's figures, stage
by stage (the sha1 of each ``.odb`` that ORFS prints, from ``3_5_place_dp`` to ``6_1_fill``),
since every flow step runs at a fixed thread count.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS crc_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS crc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (--release)

======================
guntur-crc release 1.0
======================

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

The databases compared with those of the working build that made the README's figures were
equal (sha1 of the ``.odb``): the tile's ``3_5_place_dp``, ``4_1_cts``, ``5_1_grt``,
``5_2_route`` and ``6_1_fill``, and the block's ``3_5_place_dp``, ``4_1_cts``, ``5_1_grt`` and
``6_1_fill``. Other stages were not compared. Every flow step runs at a fixed thread count.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS crc_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS crc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF FAIL guntur_crc (not signed off): 29 passed; failed: levels; ...   (first record, see above)
   SIGNOFF OPEN guntur_crc (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record
   SIGNOFF FAIL guntur_crc (not signed off): 30 passed; failed: ir; not applicable: frozen, antenna, faults   (--release)

The tile's record run found no lock folder beside the clean checkout, so its lock check was not
applicable. The later runs found it, and their lock checks passed.

The block's one open item is the VDD drop as sign-off counts it (4.48% at ``u_tile4``), a tool
row in signoff/pending. The release bars allow no open item, so the block's release run fails
on it, while its record check found all 20 figures equal to the recorded ones. VDD_RX (1.65%) and VSS (1.62%) pass. Every figure of the block's record
equals the working build's sign-off of the same layout, which the README and
runs/guntur_crc_signoff.rst give.

Own checks
==========

===========================  ========  ==============================================================
check                        result    figures
===========================  ========  ==============================================================
scan shift, tile             pass      4 chains, 3,721 flops
scan shift, block            pass      8 chains, 35,405 flops
four-state ``reset``         pass      587 s
four-state ``standby``       pass      1,452 s
four-state ``rail``          pass      1,156 s, rail lost 8 cycles after the power-good fall
four-state ``rail_at_fall``  pass      ``pb_`` unknown at clk edges 1 to 4, counters unknown
flat timing                  fail      setup -52.7 ps (func) and -46.4 ps (standby) at SS on
                                       ``rst_n``; hold +19.9 ps SS, +3.3 ps FF; listed in
                                       signoff/pending
``make targets``             pass      per-rail IR at 1.25 x peak: VDD 1.69%, VDD_RX 2.05%, VSS
                                       2.46%; per-tile table as counted: VDD_RX 2.43%, VSS 2.51%
===========================  ========  ==============================================================

The per-tile table of ``make targets``, in percent of 0.7 V: the tile's and the block's drop at
the measured power, and 1.25 times their sum. VDD_RX and VSS are as sign-off counts them, VDD
with each tile's own VDD current (per-rail analysis):

=======  ===================  ===================  ===================
tile     VDD                  VDD_RX               VSS
=======  ===================  ===================  ===================
u_tile0  0.375, 0.644, 1.273  0.300, 1.648, 2.434  0.381, 1.111, 1.865
u_tile1  0.375, 0.633, 1.260  0.300, 1.075, 1.718  0.381, 1.503, 2.356
u_tile2  0.375, 0.599, 1.217  0.300, 1.051, 1.688  0.381, 1.185, 1.957
u_tile3  0.375, 0.961, 1.670  0.300, 0.903, 1.504  0.381, 0.947, 1.660
u_tile4  0.375, 0.980, 1.693  0.300, 0.976, 1.595  0.381, 0.747, 1.411
u_tile5  0.375, 0.596, 1.213  0.300, 1.268, 1.960  0.381, 1.136, 1.896
u_tile6  0.375, 0.596, 1.214  0.300, 1.095, 1.743  0.381, 1.625, 2.507
u_tile7  0.375, 0.584, 1.198  0.300, 1.305, 2.006  0.381, 1.231, 2.015
=======  ===================  ===================  ===================

Against the README
==================

Every block figure in the README's table comes from this layout. The working build's sign-off,
flat timing and targets gave the same figures before the release build ended, and the release
build's runs repeat them to the last digit printed. ``make signoff`` in this build was stopped
by hand once the views were built, since its sign-off calls had already failed on the refused
flag. Its recipe at 6d323ba also let the block's sign-off start while the tile's could still be
running, which is the same race as the first block record; the recipe now waits for the tile's
sign-off first. As committed, ``make signoff`` ends with a failure while the flat ``rst_n``
miss stands.

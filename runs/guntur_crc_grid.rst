=====================================
guntur_crc: block grid, bumps and DRC
=====================================

The block's first sign-off (runs/guntur_crc_signoff.rst, layout c3fc950) failed DRC on two
classes and IR on every rail:

.. code-block:: text

   drc: rule/M6.W.2      577 markers, M6 wider than 640 nm, e.g. (737.4, 75.9)
   drc: rule/V7.M7.EN.1  115 markers, V7 enclosure by M7, e.g. (370.2, 90.8)
   ir:  drop/VDD 2.39%, drop/VDD_RX 2.09%, drop/VSS 5.09% (limit 1.8%)

Cause
=====

Both DRC classes came from one command, ``add_pdn_connect -layers {M5 M8}``. The block grid
joined its 0.12 um M5 straps straight to the 1.6 um M8 straps, so pdngen stacked V5, V6 and V7
through pads the size of the crossing: an M6 pad 1.6 um tall (M6.W.2 allows 0.64 um) and an M7
pad 0.12 um wide, too narrow to enclose V7 by 11 nm on two opposite sides. Every marker lay on
such a crossing in the strip, the edge columns or the rows under the tiles.

The worst VSS point (5.09%) was one rail. The strip's first row sat 1.0 um above the tiles,
inside the space where pdngen ends the M5 straps, so the VSS rail at y = 85.86 um had no via to
them and fed the ``pb_`` output buffers on it through the M1 rails alone (35.6 mV, against
about 16 mV on the rails beside it). The VDD worst point was the west edge column, 70 um from
the nearest VDD site.

Fix
===

- The grid joins each layer to the next at right angles only: M5 to M6 straps over the strip
  and below the pass-through pin span, M6 to M7 straps over the whole block, M7 to M8. The
  tiles' own M7 macro grid is replaced by the block's M7 straps, which cross the tiles and join
  their M6 pins (guntur-crc specification, section Power grid and bumps).
- The strip's rows start 1.3 um above the tiles (``MACRO_ROWS_HALO_Y``), where the M5 straps
  reach every rail.
- The bump rotation starts the south row and ends the north row on VDD, so that each edge
  column has a VDD site 16 um from its centre.

Results
=======

The same grid in the layout of commit b61aef8 (whose sign-off read no netlist because of a
name clash, fixed in 834b4aa) had no M6.W.2 and no V7.M7.EN.1 marker in the deck's 165 sampled
windows of 825.

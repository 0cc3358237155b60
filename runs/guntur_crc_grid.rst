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

IR did not improve. The first whole run of the rebuilt layout (commit bbe6dd3, before its slew
ECO, which swaps cells only) gave:

.. code-block:: text

   ir: drop/VDD     5.1743 % (at most 1.8), 36.2 mV at u_edge_east/out_data[170] (735.075, 67.23)
   ir: drop/VDD_RX  2.654 %  (at most 1.8), 18.6 mV at u_tile0 (54.135, 37.257)
   ir: drop/VSS     6.4377 % (at most 1.8), 45.1 mV at u_edge_east/out_data[170] (735.075, 66.96)

==========  ==================  =====================================
rail        first layout        rebuilt grid (bbe6dd3)
==========  ==================  =====================================
VDD         2.39% west column   5.17% east column, y = 67 um
VDD_RX      2.09% u_tile7       2.65% u_tile0
VSS         5.09% strip row     6.44% east column, y = 67 um
DRC         577 + 115 markers   none in either class
==========  ==================  =====================================

The strip's VSS hot spot is gone, but the stack removal took the edge columns' only short path
to M8. Their rows beside the pass-through pins, from y = 47 to 86 um, now reach the M6 straps
only through 0.12 um M5 straps up to 20 um long, because the M6 straps stop below the pin span,
where the pass-through wires cross the channels on M6. The east column holds the output
registers of the bus, the busiest cells of the block. VDD_RX lost about a quarter: the block's
M7 straps over the tiles are 0.288 um wide, where the first layout's tile grid had 0.544 um.

The next grid gives each edge column M6 straps over its full height (a grid of its own on the
column's region, so that no strap crosses a channel) and the M7 straps over the tiles their
former 0.544 um. It was not built in this session: the layout takes about two hours from
the floorplan.

The whole run of the layout after the slew ECO (commit 394a3e5), which swaps cells only, gave
the same three IR figures.

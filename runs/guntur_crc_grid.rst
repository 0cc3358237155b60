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

Third grid
==========

Before rebuilding, we tried grids and bump patterns on the routed database of layout 394a3e5
with ``make grid-trial``, which strips the supplies' wires, builds the trial grid and bumps on
the same placement, and solves each rail with the per-rail analysis's currents (the power
report of that layout's sign-off). With the committed grid it gave VDD 5.16%, VDD_RX 2.65% and
VSS 6.39%, against sign-off's 5.17, 2.65 and 6.44%, so the trials stand in for sign-off's count
within about 0.05 points. Figures are in percent of 0.7 V at the measured power, with each
tile's whole power on every rail as sign-off counts it, and VDD also with the tiles' own VDD
current (3.1 mW a tile).

==  ===========================================================  =====  ======  =====  ========
id  grid and bumps                                               VDD    VDD_RX  VSS    VDD own
==  ===========================================================  =====  ======  =====  ========
0   second grid, rotation of 10 sites a net (394a3e5)            5.16   2.65    6.39   4.72
1   0 with tile M7 straps 0.544 um on a 1.92 um pitch            5.04   1.93    6.18   -
2   1 with M6 over the edge columns' full height                 2.14   1.93    2.43   -
3   2 with eight source points along each strap under a pad      2.12   1.91    2.28   -
4   2 with M8 and M9 straps 2.0 um on a 9.0 um pitch             1.96   2.23    1.99   -
5   2, 30 sites placed by a distance model, 10 a net             2.93   2.82    1.91   -
6   2, VSS/VDD_RX checkerboard, VDD at N0 S14 N5 S9              7.06   1.64    2.24   1.70
7   2, checkerboard, VDD at S0 N14 N5 S9 N7, VSS at N0           6.70   1.64    1.28   1.67
8   7 with VDD also at S2 and S12                                4.63   1.64    1.70   1.22
9   7 with VDD at N3 and N11, N7 back to VSS (committed)         4.42   1.64    1.59   1.16
==  ===========================================================  =====  ======  =====  ========

Sites are named by row (S south, N north) and column from the west end (0 to 14, 50 um apart
from x = 23.2 um). Trial 0's VDD own figure is from the per-rail analysis of the same layout.

What the trials show:

- The M6 straps over the edge columns remove the column hot spots (trial 2). The bus keeps
  its tracks because pdngen cuts the straps at M6 obstructions over the channels' pin span and
  within 4.5 um of the die's west and east edges, which ``bumps.tcl`` removes after the grid.
- Dense M7 over the tiles takes about a quarter off every tile's drop (trial 1). The block
  routes no signal there, and M7 allows 0.544 um straps at 0.096 um spacing.
- M8 and M9 are at the deck's limit (2.0 um wide, 1.0 um apart), so wider straps only move
  which straps fall under a pad (trial 4), and more source points change little (trial 3).
- With ten sites a net, three tiles in the middle have only one bump column within 31 um of
  their centre, so one of the three nets is always 37 um or more away and reads about 2.0% as
  counted. No assignment of 10 sites a net passed (trials 2 to 5).
- By current, VSS returns 148 mW, VDD_RX carries 112 mW into the tiles and VDD 37 mW, of which
  the tiles draw 25 mW. A checkerboard of VSS and VDD_RX puts both within 28 um of every tile
  centre and brings both below 1.7% (trials 6 to 9). VDD then has 6 sites: one at each end,
  paired with VSS beside the edge columns, and four over the strip at columns that no tile
  needs for both of the other nets.

Trial 9 was built: a VDD_RX worst of 1.64% at ``u_tile0``, VSS 1.59% at ``u_tile6`` and VDD
1.16% with its own currents. VDD as sign-off counts it reads 4.42%, because the count charges
each tile's 17.04 mW to VDD, which has a quarter of the sites. Passing that count would take
sites from VDD_RX and VSS, which carry the real current, so the VDD item stays open as a
limitation of the tool (signoff/pending), with the per-rail analysis of ``make targets`` in its
place.

Results of the third grid
-------------------------

The layout was rebuilt from the floorplan with the committed grid and bumps (the flow files of
commit ea22a5c, unchanged to the release commit 6d323ba). Global route had no overflow, setup
+2 ps and hold +10 ps, and the router ended with 0 violations. The block's whole sign-off run
gave:

.. code-block:: text

   ir: drop/VDD     4.4834 % (at most 1.8), 31.4 mV at u_tile4 (418.743, 48.944)
   ir: drop/VDD_RX  1.6476 % (at most 1.8), 11.5 mV at u_tile0 (54.135, 37.257)
   ir: drop/VSS     1.6249 % (at most 1.8), 11.4 mV at u_tile6 (601.047, 43.041)
   drc: ran 258 rules, 3 of 3 items passed

The per-rail analysis of ``make targets``, which charges each tile's VDD and VDD_RX with its
own current, agreed with sign-off within 0.067 points where both count the same currents, and
gave:

.. code-block:: text

   PASS  VDD with its own currents: block 1.168% at top cells (at most 1.8%), 1.25 x (0.375 + 0.980) = 1.693% at u_tile4 (at most 3%)
   PASS  VDD_RX with its own currents: block 1.342% at u_tile0 (at most 1.8%), 1.25 x (0.300 + 1.342) = 2.053% at u_tile0 (at most 3%)
   PASS  VSS with its own currents: block 1.587% at u_tile6 (at most 1.8%), 1.25 x (0.381 + 1.587) = 2.460% at u_tile6 (at most 3%)

==============================  =================  =================  ==================
block drop at measured power    first layout       second grid        third grid
==============================  =================  =================  ==================
VDD as sign-off counts it       2.39%              5.17% east column  4.48% u_tile4
VDD with the tiles' own VDD     -                  4.72% top cells    1.17% top cells
VDD_RX                          2.09% u_tile7      2.65% u_tile0      1.65% u_tile0
VSS                             5.09% strip row    6.44% east column  1.62% u_tile6
VSS at the block's own cells    5.09% strip row    6.44% east column  1.38%
DRC markers beyond stock        692                0                  0
==============================  =================  =================  ==================

VDD_RX and VSS pass sign-off. VDD passes with its own current, and stays open as counted, with
the reason in signoff/pending.

==========================================
crc_tile: timing views against flat timing
==========================================

Block sign-off times the tiles through their Liberty views, and the first flat run over both
levels disagreed with it by 110 ps on one path (runs/guntur_crc_signoff.rst, layout c3fc950):

=============================================================  ==========  ==========
``u_tile0 pb_len_err[4]`` into ``u_counters0``, hold            SS          FF
=============================================================  ==========  ==========
block sign-off, tile through ``crc_tile_slow/fast.lib``         +12.4 ps    -2.3 ps
flat timing, tile through its netlist and SPEF                  -97.5 ps    -34.6 ps
=============================================================  ==========  ==========

Cause
=====

We compared each part of the path in both analyses on the same block database and SPEF. The
clock arrival at ``u_tile0/clk`` (233.5 ps at SS, early) and the capture clock at the counter
(660.0 ps) were the same. The tile's arc was not: the view's ``clk`` to ``pb_len_err[4]`` arc
gave 499.5 ps (derated early), where the tile's netlist gives 346.4 ps from the same pin.

``write_timing_model`` gives each arc one table, the latest path's. Inside the tile the latest
path to a ``pb_`` pin starts at the isolation enable ``pwr_iso_q`` and fans out through the
clamp enable tree (588 ps at SS, late), while the data flop's path is 377 ps. The view
therefore carried the enable's delay on every ``pb_`` arc, for hold as well as for setup.

A second timing group with the earliest path, beside the first, does not help. OpenSTA keeps
one arc per pin pair and type and drops the other without a message: with the latest arc
written first the path read 531.5 ps min and 538.1 ps max, with the two swapped 367.3 ps and
371.3 ps (commit b5200dc, since reverted).

Fix
===

The views are written with the clamps held open (``set_case_analysis 1`` on
``u_iso_clamp/*/B``), as in the functional mode. The enable's path to the ``pb_`` pins is
still timed in the tile against its output budget, and flat timing covers it at the block.
The SDC's derate is left out while the model is written, as are the driving cells and clock
uncertainty; the model is the same with or without it, which shows that
``write_timing_model`` does not derate.

=============================================  =================  =================
``clk`` to ``pb_len_err[4]`` at 1.44 fF         before (a3cf3ef)   after (b61aef8)
=============================================  =================  =================
slow view                                       527.9 ps           395.9 ps
fast view                                       257.6 ps           220.3 ps
=============================================  =================  =================

The view is still about 35 ps later than the tile's netlist through sign-off's parasitics (399
ps at 2.7 fF against 365 ps nominal). The view is written from the flow's SPEF of the tile,
which gives this path 392 ps at 5 fF, where sign-off's extraction gives about 377 ps. The
block's flow therefore derates the tiles' clock-to-output arcs early by 0.87 rather than 0.95
while it repairs hold (flow constraints only), and flat timing, which runs in
``make signoff``, judges the paths across the boundary.

Paths across the tile boundary after the fix
============================================

``make boundary-paths`` on the rebuilt block (layout of commit bbe6dd3 with its first slew ECO,
whose cell swaps do not touch these paths) and the tile of commit a3cf3ef, worst path of each
class in ps, flat against the block through the views:

=====  ======  ===========  ==========================  ======  ======  ==========
mode   corner  check        worst tile pin              flat    block   difference
=====  ======  ===========  ==========================  ======  ======  ==========
func   SS      hold         ``u_tile7/pt_out_data``     +88.1   +108.1  -20.0
func   SS      hold         ``u_tile4/rx_data[43]``     +55.8   +71.5   -15.7
func   SS      hold         ``u_tile4/pt_in_data``      +131.3  +163.9  -32.6
func   FF      hold         ``u_tile7/pt_out_data``     +48.3   +60.6   -12.3
func   FF      hold         ``u_tile0/rx_data[9]``      +16.9   +17.3   -0.3
func   FF      hold         ``u_tile5/pt_in_data``      +53.7   +68.5   -14.8
func   SS      setup        ``u_tile6/pb_fcs_err[5]``   +68.5   +198.9  -130.4
func   SS      setup        ``u_tile7/rst_n``           -89.7   +181.9  -271.6
=====  ======  ===========  ==========================  ======  ======  ==========

The clock at each tile pin agrees within 4 ps. Flat is the lower every time, by 12 to 33 ps
on hold through a tile's arc, which is the view's extra delay from the flow's SPEF; the line
inputs (``rx_data``, into a tile from the block's ports) agree within 0.3 ps at FF. Two
setup rows differ by design: the ``pb_`` outputs' latest path is the isolation enable, which
the views leave out and flat times (+68.5 ps, met), and ``rst_n`` into the tiles, where flat
counts its 1 ns bound from the reference register's clock arrival while the view's recovery
arc already subtracts the tile's tree (then listed in signoff/pending; closed by counting the
bound from the pin, runs/guntur_crc_signoff.rst, section Asynchronous inputs from the pin).
Hold now passes flat in every mode at both corners (+20.6 ps at SS, +5.5 ps at FF), against -97.5 and -34.6 ps before.

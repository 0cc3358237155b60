=================================
guntur_crc: block clock tree
=================================

The block's first sign-off (runs/guntur_crc_signoff.rst, layout c3fc950) failed the clock
checks:

.. code-block:: text

   clocks: port_skew/clk  u_edge_west/out_data[280] 68.9 ps from the mean (limit 50), 73 of 772
   clocks: slew           u_counters6/good_count_q[28] 179.1 ps at typical (limit 60), 51 pins

Cause
=====

The stock tree builder took all of the block's registers as one tree from the port in the
middle of the north edge, and our trunk fed the tiles' clock pins beside it. Flat timing shows
the tree's shape: the counters above tile 0 were clocked through nine BUFx8 (RVT) in series,
660 ps at SS with 110 ps of slew at one stage, while tile 0's registers were at 426 ps. The
block's registers spread from about 345 ps to 561 ps at SS, and the edge columns, 370 um from
the port at the ends of the strip, were the latest. 2,350 hold buffers (2,003 after the tree,
347 after global routing) made up for the skew.

Fix
===

The tree is now designed from the floorplan (``flow/guntur_crc/clock_tree.tcl``, guntur-crc
specification, section Block clock tree): the trunk of repeaters along the strip, one tap per
tile span and edge column, the tree builder below the taps only, with LVT buffers and clock
wires estimated on M5, and delay buffers that bring every group of registers, the tiles'
included, to the latest group's mean arrival.

The first trial on the old placement raised the tile pins 20 ps past their target: a delay
chain at one tile's pin lowered the trunk's load and sped up the tiles beyond it, so the
loop added buffers there too. One buffer now goes in front of every pin before the loop, which
holds the trunk's loads, and the tile pins came within 5 ps.

Figures after the tree at SS (commit b61aef8, estimated parasitics):

=======================================  ==================  =============================
                                         before (c3fc950)    after (b61aef8)
=======================================  ==================  =============================
clk registers' mean or target            496.5 ps            504.0 ps
clk tile pins from their target          -20.7 to +14.2 ps   -2.4 to +4.7 ps
clk taps from their target               (one tree)          -11.6 to +6.7 ps
pclk registers' target                   357.6 ps            416.2 ps
delay buffers (clk, pclk)                22, 23 at the pins  108, 79
hold buffers after the tree              2,003               1,558
setup after the tree                     -53.2 ps            -1.5 ps
=======================================  ==================  =============================

The hold buffers after the tree include those for the shift-mode checks on ``rst_n``,
``presetn`` and ``pwr_rx_good`` and for the tiles' earlier arcs, which the flow now repairs
(runs/crc_tile_timing-views.rst); the first run repaired neither.

guntur_crc: first pass to GDS and sign-off
==========================================

The block was built from synthesis with the routed tile's views of the third tile run
(runs/crc_tile_signoff.rst), whose layout differs from the signed-off tile's only by its hold
repair,
with the clock trunk of runs/guntur_crc_clock-trunk.rst, the scan inputs above the tiles they
enter, and the bump pattern as sign-off sources. The stages were run straight from ORFS by
``build/guntur_crc/run3.sh``, since the tile was being rebuilt at the same time. The tile's
final views (commit a3cf3ef) were written while the block was in detailed routing, so the
block's final stage and its sign-off read them, and their GDS is the one merged.

Synthesis and placement
-----------------------

- 24,287 cells of the block's own (24,295 with the eight tiles), against the estimate of
  13,000, as in signoff/pending.
- Die 753.3 x 101.5 um, eight tiles in one row at a pitch of 91.1 um, channels 9.6 um.
- Eight scan chains (doc/plan.rst, section Scan): 5,014 to 5,016 flops on the VDD_RX chains,
  3,917 and 3,918 on the two VDD chains on ``clk`` and 2,498 on the ``pclk`` chain.

Clock tree and global route
---------------------------

The trunk brought the tile pins to within 21 ps of their target (the end tiles latest)::

   [INFO FLW-0733] clk: registers' mean 496.5 ps, tile insertion 200.6 ps, pin target 295.9 ps.
   [INFO FLW-0733] pclk: registers' mean 357.6 ps, tile insertion 68.3 ps, pin target 289.3 ps.

Repair after the tree put in 2,003 hold buffers and left setup met (+1.2 ps). At global route
there was no overflow on any layer (12.3% of the resources used), hold was repaired with 347
more buffers, and setup missed on one endpoint::

   final |  0 |  2 |  1 |  0 |  0 | +0.0% | -60.127 | -60.1 | -60.1 | 1 | scan_out[5]

The stitch had put chain 5's own flops in nearest-first order from the tile's scan-out pin, so
the chain ended 300 um from its port in the middle of the north edge, which functional mode
times against the line budget. The stitch now sweeps along the strip from the tile pin to the
port (commit 563faff), which this run did not yet have.

Detailed route
--------------

The router needed 64 minutes on eight threads to reach no violation (10,625, 1,344, 706 and 18
markers after the first iterations). The antenna checks after it took over half an hour more,
on one thread, because ``scan_en`` reached 5,646 pins through one port buffer: the block's
clock-tree stage had no scan enable tree as the tile's has. That stage now builds one (commit
fa18d3a), which this run did not have.

==================================
guntur_crc: hold buffers at cause
==================================

Release 1.1's block holds 1,566 hold buffers: 1,558 HB4xp67 from the repair after the clock
tree, on the placement's estimate, and 8 BUFx2 from the repair after global routing. Release
1.2 may have at most half, 783, with hold still met at FF in every mode.

Where they sat
==============

Each buffer of release 1.1's routed block was traced to its endpoint and timed at FF in
functional mode with the block's SPEF and the tile's fast view (scripts kept outside the
repository, not part of the flow). "Before" is the endpoint's slack less the delay of its own
buffers.

========================================  =======  =========  ============  ============
Class                                     Buffers  Endpoints  Worst before  Median before
========================================  =======  =========  ============  ============
``pt_in_`` pins to the west edge column   770      385        -47.7 ps      -41.2 ps
``rx_`` pins to the tiles                 712      710        -21.0 ps      +15.6 ps
APB pins to the fabric                    46       46         +9.1 ps       +19.6 ps
scan hops between the block's own flops   23       23         -30.7 ps      +3.8 ps
``scan_in`` pins to the tiles             8        8          -10.6 ps      +3.0 ps
counters and fabric                       7        7          -15.3 ps
========================================  =======  =========  ============  ============

No buffer sat between tiles, from the edge registers into the tiles or from the tiles into the
counters. The causes, on the worst paths:

- Skew at FF. The tree was balanced at SS only. A BUFx2 delay buffer is about 24 ps at SS and
  12 ps at FF, while the trunk's wire delay hardly changes, so at FF the middle of the strip,
  padded with delay buffers, ran early and the trunk's ends late: the end tiles' pins 51 ps
  after tile 3's, the edge columns 20 ps after the block's mean.
- The port budgets count from a reference register's clock, so no reconvergence credit
  applies: about 35 ps of on-chip variation on ``pt_in_`` and 26 ps on ``rx_``.
- The estimate. Against the extracted layout about 1,100 of the 1,566 endpoints needed a
  buffer with the flow's 10 ps margin. Tiles 2 to 5 took 338 buffers on ``rx_`` that the
  extracted check did not need.
- The tile's arcs are not a cause: the fast view's ``rx_`` hold arc (70.3 ps) is already in the
  balance target.

Fixes
=====

All are settings of the gated block's configuration (``flow/guntur_crc/gated_config.mk``), so
that release 1.0's block is built as before:

- Hold is repaired after global routing, on its parasitics (``BLOCK_REPAIR_AT_GRT``), by the
  block's own step in ``flow/guntur_crc/global_route.tcl``, which may use the kit's delay
  cells. The flow's own repair at that stage is skipped, since it may not.
- The tree is balanced at SS and FF together (``BLOCK_BALANCE_FAST``): each pin gets the count
  of delay buffers that brings it closest to its targets at both corners.
- The west edge column's registers are planned 45 ps, and the tiles' 30 ps, before the others
  (``BLOCK_CLOCK_ADVANCE``), since their inputs from the pins have a minimum delay of 0 from
  the mean arrival while their setup keeps over 200 ps and 100 ps at SS.

Clock gating added a cause of its own. A gate's registers arrive after the gate and its tree,
about 65 ps after the ungated registers of the same tap at SS, and the hold register's tree of
160 flops 20 to 30 ps after a counter's of 32, while a snapshot takes the counters straight
into the hold register. The gates of each span now hang on a tap of their own, balanced with
the others, and buffers in front of the earlier gates of a tap bring them to its latest. The
block's scan chains take the flops behind one gate one after another, so that only the hops
into and out of a group cross between gated clocks.

Trials
======

Each trial ran the clock tree and global route of release 1.2's block, synthesized from the
gated RTL against release 1.1's tile views and placed with release 1.0's scan order, in a
folder of its own. Counts are the hold buffers inserted after global routing.

=====  =========================================================  ============  =============
Trial  Tree                                                       Delay bufs    Hold buffers
=====  =========================================================  ============  =============
1      balance at SS, gates inside the taps' trees                92 + 82       1,620
2      balance at SS and FF                                       100 + 82      1,165
3      as 2, west column and tiles advanced                       116 + 87      1,025
5      as 3, each gate a balance point on the trunk               844 + 114     (stopped; 2,961
                                                                                endpoints)
6      as 3, a gate tap per span with the gates trimmed           274 + 117     968
=====  =========================================================  ============  =============

In trial 6, 384 buffers sat on ``pt_in_`` into the west column, none on ``rx_``, and about 430
on scan hops between the counters' gated groups, which the grouped scan order removes.

The layout
==========

The gated block itself (placed with the grouped scan order, against the gated tile's views)
took 299 + 120 delay buffers and 776 hold buffers after global routing:

========================================  =======
Endpoint                                  Buffers
========================================  =======
``pt_in_`` pins to the west edge column   384
tile 7's ``pt_out_`` to the east column   108
tiles' ``pb_`` to the counters' word      142
scan hops between the counters' flops     about 50
others                                    about 90
========================================  =======

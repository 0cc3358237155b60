guntur_crc: a clock trunk of its own for the tiles
==================================================

The block was taken from synthesis to global route with the views of the routed tile (the
tile flow at commit ef4865b), its scan chains stitched after global placement, and the tiles'
clock pins on a trunk of their own (``flow/guntur_crc/clock.tcl``, ``tile_clock.tcl``).

Cause
-----

The stock tree takes each tile's clock pin for a sink and puts it early by roughly the
insertion delay of the tile's view, but not by the right amount. On the stand-in run the
tiles' registers (pin arrival plus the view's insertion delay) came out 70 to 150 ps from the
mean of the block's registers, the east tile latest, and both the setup and the hold misses
sat at ``u_tile7``. On the database of that run, read again with the routed tile's views and
the M5 clock wire estimate, the tile pins arrived at 536 to 669 ps, against a target of
281 ps (the block's mean of 483 ps less the tile's 202 ps).

Fix
---

The tile pins are taken off the clock nets before the tree is built. After it, a BUFx12f
repeater above each tile carries ``clk`` (and, on a second trunk, ``pclk``) from the clock
port westward and eastward, and BUFx2 delay buffers in front of each pin bring it to the
mean arrival of the block's registers less the tile's insertion delay from its slow view
(the mean of ``min_clock_tree_path`` and ``max_clock_tree_path``)::

   [INFO FLW-0733] clk: registers' mean 492.8 ps, tile insertion 201.9 ps, pin target 291.0 ps.
   [INFO FLW-0735] u_tile0/clk: trunk 312.0 ps, pin 312.0 ps after 0 delay buffers.
   [INFO FLW-0735] u_tile3/clk: trunk 137.4 ps, pin 299.4 ps after 6 delay buffers.
   [INFO FLW-0735] u_tile7/clk: trunk 269.4 ps, pin 308.7 ps after 1 delay buffers.

The two end tiles' trunks arrive 18 to 21 ps after their target, since the trunk's four stages
to the die's ends take that long. Every other tile lands within 10 ps.

Result at global route
----------------------

.. list-table::
   :header-rows: 1

   * - item
     - stand-in views, stock tree
     - routed tile's views, own trunk
   * - setup WNS and TNS at SS (ns)
     - -0.020, -0.59
     - -0.056, -0.153 (3 endpoints)
   * - hold WNS at FF after repair (ns)
     - -0.020
     - +0.010
   * - worst setup endpoint
     - ``u_tile7`` to ``pb_``
     - ``u_tile0/scan_in[2]``
   * - global-route overflow
     - 0
     - 0

Every setup miss left ran from a scan input in the middle of the north edge to the west tile,
300 um away, against functional mode's line budget. The scan inputs now sit above the tile pin
that each chain enters (``floorplan.tcl``). The run was stopped after global route, since the
tile was being rebuilt. Flat timing of the tree database (``make flat-timing`` on a trial
netlist without the block's parasitics) put the tiles' hold on the pass-through back in line
and left ``rx_`` hold into tiles 3 and 4 at -66 ps at SS, which the block's own hold repair
does not see through the tile's Liberty view.

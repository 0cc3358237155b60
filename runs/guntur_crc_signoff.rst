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
- Die 746.3 x 100.4 um, eight tiles in one row at a pitch of 91.152 um, channels 9.666 um.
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

Sign-off
--------

``signoff run signoff/guntur_crc.toml --record`` on this layout (``build/guntur_crc/signoff_run3.log``)
passed lock, size, placement, structure, design, grid, equiv, parasitics, corners, macros,
bench, coverage, rtl, gatesim, power, routing and lvs, and failed these::

   fail slew/func/SS: 5675 pins over; worst u_edge_west/out_data[8]$_DFF_P_/SE 183.7 ns (at most 0.32)
   fail output_setup/func/SS: -0.053229 ns (at least 0), u_edge_west/out_data[291]$_DFF_P_/QN to scan_out[5]
   fail hold/func/FF: -0.002289 ns (at least 0), u_counters2/abort_count_q[20]$_SDFF_PN0_/QN to u_counters2/hold_q[136]$_DFFE_PP_/SI; 2 of 15427 endpoints miss
   fail removal/shift/SS: -0.12396 ns (at least 0), presetn to u_pclk_reset_sync/meta_q$_DFF_PN0_/RESETN; 4 of 4 endpoints miss
   fail hold/shift/SS: -0.05747 ns (at least 0), pwr_rx_good to u_power_seq/u_good_sync/meta_q$_DFF_P_/D
   fail unlisted/func: 560 crossings with no [[crossing]] entry: u_tile0.prdata[31] (asynchronous) to u_fabric.prdata[31] (pclk) ...
   fail reset/rst_n: rst_n reaches u_tile0.rst_n, which is no flip-flop ...
   fail drop/VDD: 2.3921 % (at most 1.8), 16.7 mV at clkbuf_leaf_4_clk (7.182, 66.69)
   fail drop/VDD_RX: 2.0871 % (at most 1.8), 14.6 mV at u_tile7 (692.199, 37.257)
   fail drop/VSS: 5.0926 % (at most 1.8), 35.6 mV at output1537 (415.611, 85.86)

- ``electrical`` and ``output_setup``: the scan enable without a tree and chain 5's order, as
  above. Both are fixed in the flow and wait for the next build.
- ``hold`` in func and standby: two counter snapshot SI pins, -2.3 ps at FF. In shift mode,
  ``pwr_rx_good`` into its clk synchronizer misses hold by 57 ps at SS and ``presetn`` misses
  removal at the pclk reset synchronizer by 124 ps at SS. The flow repairs hold in functional
  mode only, where these two inputs have no hold check, and the block lacks the removal
  buffers that the tile puts in front of its synchronizers.
- ``crossings``: the tiles' APB read data reach the fabric without a clock in the tile's view,
  and the raw resets reach the tiles' own synchronizers. Both are now listed with their reason;
  ``--only crossings --out build/signoff/guntur_crc_crossings`` on the same layout passes
  12 of 12 items.
- ``ir``: sign-off charges each tile's whole 17.04 mW to each of VDD, VDD_RX and VSS
  (``ir/VDD.tcl`` gives ``u_tile0`` 0.01704 W on each net), so the VDD figure overstates the
  tile's VDD current, which only its band draws (DR-11). VDD_RX (2.09% at the east tile) and
  VSS (5.09% in the middle of the north strip, where the strip's own cells hang on M5 straps
  that meet the M8 groups only every 7.8 um) miss by their own grid. Summed with the tile's
  drop at 1.25 times the power, VDD_RX comes to 1.25 x (0.30 + 2.09) = 2.99% and VSS to
  6.8%, against 3%.

The run ended in ``SIGNOFF FAIL guntur_crc (not signed off): 23 passed; failed: crossings,
ir, drc, slack, clocks, electrical``. Mutants, SDC, exceptions, levels (the tile's PASS) and
goals passed, and so did the rest named above. The last three failures:

- ``clocks``: edge-column registers up to 68.9 ps from the mean at SS against 50 ps (73 of
  772 port registers), and 179 ps of clock slew at typical on 51 counter clock pins against
  60 ps. The stock tree under the trunk leaves the columns late against the strip.
- ``drc``: 577 markers of M6.W.2 (M6 wider than 640 nm) and 115 of V7.M7.EN.1, from the block's
  grid where it joins the tiles' M6 pins and the M8 groups. They were not traced further.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold FF (ps)
   * - func
     - -53.2
     - +77.9
     - +12.4
     - -2.3
   * - standby
     - -53.2
     - +77.9
     - +12.4
     - -2.3
   * - shift
     - +331.2
     - +647.2
     - -124.0 (removal)
     - -91.4 (removal)

The die is 746.3 x 100.4 um (core 73,898 um2), the block's own cells take 4,126 um2, and the
peak workload draws 148.1 mW, 136.3 mW of it in the eight tiles.

Own checks on the final netlists
--------------------------------

- Flat timing, func mode only (``make flat-timing FLAT_MODES=func``, with the signed-off
  tile's netlist and SPEF for each instance): setup -134.6 ps at SS on the same scan output,
  hold -97.5 ps at SS and -34.6 ps at FF from ``u_tile0/u_rx_output/pb_len_err`` into
  ``u_counters0/word_len_err_q``, a path between the levels that block sign-off times through
  the tile's Liberty view and flat timing does not. Standby and shift were not run.
- Scan shift of the block's final netlist (``scripts/scan_shift_sim.py``, 35,405 flops on
  eight chains, every flop on a listed chain) had not finished its simulation at the time of
  these notes. The four-state simulations of the final netlists were not run.

Second layout
=============

The block was rebuilt from synthesis with the tile's views written with the clamps held open
(runs/crc_tile_timing-views.rst), the designed clock tree (runs/guntur_crc_block-tree.rst), the
grid without M5-to-M8 stacks and the new bump rotation (runs/guntur_crc_grid.rst), the scan
outputs above the tiles they leave, the delay chains in front of the block's reset and
power-good synchronizers, and the scan enable tree. All stages ran from ``make block-final``
on eight threads.

Three runs of the same placement decided the last changes:

- The first routed layout (b61aef8) could not be read as Verilog: the tap buffer
  ``clk_tap_east`` had the name of its own net. Sign-off's netlist, equivalence, crossings,
  power and IR checks stopped on it, and its parasitics check missed 18 tap nets. The tap
  buffers are now named apart (834b4aa), and the tree was built again from the clock tree
  stage. The same run showed shift mode's removal and hold misses (-57 ps on ``rst_n``, -46 ps
  on ``pwr_rx_good`` at SS, -13 ps on ``presetn`` at FF), which the flow's repair does not see
  behind the functional max-delay bounds, and 31 pins over the slew limit (up to 400.5 ps
  against 320 ps at SS) on APB write data buffers that drive 280 um of strip. The rebuild
  adds fixed delay chains in front of those synchronizers and a second repair with a 30% slew
  margin after global routing.
- The rebuilt layout passed slack everywhere and left one pin 0.9 ps over the slew limit
  (``place4439/Y``, 320.9 ps). The ECO stage swaps drivers near the limit to LVT cells of the
  same footprint. Its first version wrote the database after extracting parasitics, which
  drops the router's patches: sign-off's routing check then found 16,447 minimum-area and
  2,344 corner-spacing violations. The stage now chooses the cells in one session and swaps
  them on the router's database in another (394a3e5); it swapped 90 buffers.
- The whole run of 394a3e5 gave SIGNOFF OPEN: 29 checks pass, and the static IR drop misses on all three rails under its pending rows (VDD 5.17%, VDD_RX 2.65%, VSS 6.44% against 1.8%).

Detailed routing took 53 to 57 minutes on eight threads each time, with 0 violations after
the fourth iteration; the final stage took 10 minutes, since ``scan_en`` now has a tree.

=========  ==================  ==================  ==================  ==================
mode       setup SS (ps)       setup FF (ps)       hold SS (ps)        hold FF (ps)
=========  ==================  ==================  ==================  ==================
func       +43.5               +223.2              +13.4               +5.5              
standby    +43.5               +223.2              +13.4               +5.5              
shift      +300.6              +625.1              +13.4               +5.5              
=========  ==================  ==================  ==================  ==================

Port registers lie within 32.4 ps of the mean and the clock slew is at most
49.6 ps at typical. DRC found 0 markers beyond the stock classes. The die is
746.334 x 100.44 um (74,961.8 um2, against the goal of 75,000), with 27,922 cells placed.
IR is the one check that fails; runs/guntur_crc_grid.rst gives the figures, the cause and the
next grid.

Own checks on the final netlists of 394a3e5:

- Flat timing (``make flat-timing``, every mode at SS and FF): hold met everywhere (+20.6 ps at
  SS, +5.5 ps at FF); setup met but for ``rst_n`` into ``u_tile6`` and ``u_tile7`` at SS in func
  and standby (-89.7 ps), where the 1 ns bound counts from the reference register's clock
  arrival (signoff/pending).
- Scan shift: 8 chains, 35,405 flops, pass (Verilator, 206 s).
- Four-state runs: reset, standby with the rail down, rail loss 8 cycles after the power-good
  fall and at the fall pass (``make fourstate-final``, 20 minutes on four jobs); forced at the
  fall, 4 clk edges of unknown reach ``pb_`` and the counters turn unknown.
- ``make targets``: SLVT, utilization, channels and straps pass; the per-tile IR table at 1.25 times peak fails
  (worst VDD 3.54% and VDD_RX 3.69% at ``u_tile0``, VSS 3.30% at ``u_tile4``, the edge column's
  own cells 6.47% and 8.05%), and the per-rail block analysis stopped on its cross-check of
  sign-off's voltage file, which it does not yet read for this layout (signoff/pending).

Third layout (release 1.0)
--------------------------

Only the grid and the bump pattern changed (runs/guntur_crc_grid.rst, flow files of commit
ea22a5c). The layout was rebuilt from the floorplan in the working build, and then from a clean
checkout of commit 6d323ba for the release (runs/release-1.0.rst), which gave the same
databases stage by stage. Global route had no overflow, with setup +2 ps and hold +10 ps after
8 more hold buffers, and the router reached 0 violations after its fourth iteration. The slew
ECO swapped 89 drivers.

=========  ==================  ==================  ==================  ==================
mode       setup SS (ps)       setup FF (ps)       hold SS (ps)        hold FF (ps)
=========  ==================  ==================  ==================  ==================
func       +54.1               +204.3              +12.4               +3.3
standby    +54.1               +204.3              +12.4               +3.3
shift      +292.7              +622.0              +12.4               +3.3
=========  ==================  ==================  ==================  ==================

Port registers lie within 31.1 ps of the mean (at FF) and the clock slew is at most 48.1 ps
at typical. DRC found 0 markers beyond the stock classes. IR passes on VDD_RX (1.65%) and VSS
(1.62%), and VDD reads 4.48% as sign-off counts it, which stays open as a tool row
(signoff/pending). The worst FF hold path is now inside ``u_counters6`` (``good_count_q[9]``
to ``good_count_q[10]``, +3.3 ps), against +5.5 ps in the second layout.

Own checks on the final netlists:

- Flat timing: hold met everywhere (+19.9 ps at SS, +3.3 ps at FF); setup met but for
  ``rst_n`` into ``u_tile0``, ``u_tile6`` and ``u_tile7`` at SS in func (-52.7 ps, 5 endpoints)
  and standby (-46.4 ps), the same bound as before (signoff/pending). A flat trial on the same
  netlists and parasitics, with ``rst_n`` and ``presetn`` counted from the clock edge at the
  port (``set_input_delay -clock clk 0`` without the reference register), passed func at SS by
  +53.9 ps and at FF by +220.9 ps. It is not landed, because an SDC change rebuilds the block
  from synthesis and needs a whole sign-off run.
- ``make targets``: every item passes. The per-rail analysis agreed with sign-off within 0.067
  points where both count the same currents, and gave VDD 1.17%, VDD_RX 1.34% and VSS 1.59% in
  the block, and 1.69%, 2.05% and 2.46% over both levels at 1.25 times peak.

Asynchronous inputs from the pin
--------------------------------

The flat ``rst_n`` miss of the third layout (above) came from the constraint, not from the
wires. Flat timing, func at SS, release layout (lines of func_SS_paths.rpt; the launch clock's
path to the reference register is left out between the first two and the last lines):

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_tile7/u_clk_reset_sync/meta_q$_DFF_PN0_
                    19.10    1.32  575.29 ^ u_tile4/u_frame_check/status_data[58]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                             0.00  575.29 ^ input external delay
        1    2.50   24.29    9.98  585.27 ^ rst_n (in)
                                  1029.58   data required time
                                  -1082.25   data arrival time
                                   -52.67   slack (VIOLATED)

Cause: ``set_input_delay`` against the reference register (``at_mean_arrival clk``) puts that
register's clock arrival into the reset's arrival time, while ``set_max_delay
-ignore_clock_latency`` drops the capture clock's. The reference arrival is about 400 ps in the
block's own analysis and 575 ps in flat timing, where the reference is a tile register, so the
same wires read 175 ps later flat than in the block.

Fix (commit 73e9416, ``constraints/guntur_crc/common.sdc``): outside shift, ``rst_n`` and
``pwr_rx_good`` take ``set_input_delay -clock clk 0`` and ``presetn`` ``-clock pclk 0``, without
the reference register, so that the 1 ns bound counts from the pin. The flow's copy of the
constraints (``::block_flow``) keeps the reference register, because its hold repair on these
pins serves the shift mode's removal checks, where the tester drives them against the mean
clock arrival. Before the tree ``at_mean_arrival`` gives the plain clock in both branches.

The flow thus read the same commands, and the rebuild from synthesis (``make block-final
views``, 8 threads) gave the same layout: ``1_synth`` to ``4_cts`` equal by sha1, and
``5_1_grt`` equal in its DEF and route guides though not byte for byte; ``6_final.def``,
``6_final.v`` and ``6_final.spef`` equal to those of the release build. ``make signoff`` then ran
whole on that commit and ended with every step passing (log line: ``make signoff: tile 0, block
build 0, block 0, simulations 0, flat timing and targets 0``).

Sign-off (the figures in runs/signoff.csv did not change):

.. code-block:: text

   SIGNOFF PASS crc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN guntur_crc (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record
   fail drop/VDD: 4.4834 % (at most 1.8), 31.4 mV at u_tile4 (418.743, 48.944) [open: tool: ...]

``make release`` on the same build (commit 11cd750, whose later changes are records only):

.. code-block:: text

   SIGNOFF PASS crc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL guntur_crc (not signed off): 30 passed; failed: ir; not applicable: frozen, antenna, faults

At both levels the record check found all 20 figures equal to those of ``make signoff``. The
release bars allow no open item, so the block fails on the VDD tool row alone.

The VDD row, tried again with sign-off 1.6d on its own (``--only ir``) and in the whole run,
reads the same 4.4834%.

Flat timing (``make flat-timing``, build/flat_timing/guntur_crc/results.csv), in ps:

=========  ===========  ===========  ===========  ===========  ============
mode       setup SS     setup FF     hold SS      hold FF      before (SS)
=========  ===========  ===========  ===========  ===========  ============
func       +53.9        +220.9       +19.9        +3.3         -52.7
standby    +63.4        +214.5       +19.9        +3.3         -46.4
shift      +277.0       +605.4       +19.9        +3.3         met
=========  ===========  ===========  ===========  ===========  ============

TNS is 0 in every mode and corner. The worst setup paths are now inside the tiles
(``u_tile0/u_combine_tree`` to ``u_channel_state``, +53.9 ps, as in the tile's own sign-off).
``rst_n`` into ``u_tile7``'s reset synchronizer has +522.6 ps at SS.

Boundary paths (``make boundary-paths``, func at SS, the two ``rst_n`` rows):

=====================  ======  ======  ==========
tile pin               flat    block   difference
=====================  ======  ======  ==========
``u_tile7/rst_n``      +522.6  +772.7  -250.1
``u_tile6/rst_n``      +537.5  +785.4  -247.9
=====================  ======  ======  ==========

Both analyses now bring ``rst_n`` to the tile pin at the same time (286.1 and 286.0 ps at
``u_tile7``). The required times differ by the tile's own clock tree. Flat timing counts the
tile's internal reset path from the pin, 220.9 ps at SS (the input buffer and six removal
buffers, with the 5% late derate), against the bound and the synchronizer's recovery check
(-29.6 ps), so the pin must see ``rst_n`` by 809.1 ps. The tile view folds that path into one
setup arc against the tile's clock pin, -58.7 ps at SS, which is the path (210.4 ps without
derate) and the recovery check less the tile's clock insertion to the synchronizer: 239.5 ps,
near the tile's mean insertion of 236.6 ps. ``-ignore_clock_latency`` drops the latency at the
tile's clock pin but cannot take the insertion out of an arc, so the block allows about
1,059 ps: the tile's tree (239.5 ps) and the derate on the internal path (10.5 ps) make the
250.1 ps within rounding. The block's own figure for these pins is therefore optimistic by about 250 ps, and flat timing,
which ``make signoff`` runs and which passes by 522.6 ps, is the check that binds them.

The whole boundary table of this layout (``make boundary-paths``, build/flat_timing/boundary/
worst.csv), worst tile pin of each class in func, flat against the block through the tile's
views, in ps:

=======  ======  ==========  ==============================  ======  ======  ==========
corner   check   class       worst tile pin                  flat    block   difference
=======  ======  ==========  ==============================  ======  ======  ==========
SS       setup   block-tile  ``u_tile0/rx_data[14]``         +64.3   +100.5  -36.3
SS       setup   tile-block  ``u_tile6/pb_fcs_err[5]``       +64.7   +194.2  -129.5
SS       setup   tile-tile   ``u_tile3/scan_in[2]``          +420.7  +505.7  -85.1
SS       hold    block-tile  ``u_tile4/rx_data[43]``         +54.3   +70.9   -16.6
SS       hold    tile-block  ``u_tile7/pt_out_data[233]``    +87.4   +107.5  -20.1
SS       hold    tile-tile   ``u_tile4/pt_in_data[300]``     +128.9  +161.5  -32.6
FF       setup   block-tile  ``u_tile4/scan_in[1]``          +269.2  +297.4  -28.3
FF       setup   tile-block  ``u_tile7/pb_data[4]``          +242.6  +300.1  -57.4
FF       setup   tile-tile   ``u_tile1/scan_in[2]``          +658.8  +720.2  -61.4
FF       hold    block-tile  ``u_tile7/rx_data[9]``          +14.8   +14.8   +0.1
FF       hold    tile-block  ``u_tile7/pt_out_data[300]``    +47.9   +58.2   -10.3
FF       hold    tile-tile   ``u_tile6/pt_in_data[365]``     +54.0   +76.0   -22.0
=======  ======  ==========  ==============================  ======  ======  ==========

The causes are those of runs/crc_tile_timing-views.rst, and nothing here was changed for
them. The line inputs into a tile agree within 0.1 ps at FF. Through a tile's arc, flat is
lower by 10 to 33 ps on hold, the view's extra clock-to-output from the flow's SPEF, and by
up to 130 ps on setup where the latest path to a ``pb_`` pin is the isolation enable, which
the views leave out. The block's own hold and setup figures on these paths are therefore
optimistic by those amounts, and flat timing, which passes every one of them, is the binding
check. In standby, 26 rows of the worst-path list (``pb_``, ``rx_`` and scan pins of the
tiles) have a block figure and no flat one: flat timing reads the switched domain's clock pins
held constant in that mode and counts those registers as stopped, while the tile's view still
gives the pins their arcs.

Own checks on the same build: scan shift of both final netlists passes (tile 4 chains, 3,721
flops; block 8 chains, 35,405 flops); the four-state runs reset, standby, rail and rail_at_fall
pass; ``make targets`` passes every item with the same IR figures as the third layout.

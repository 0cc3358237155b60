crc_tile: whole sign-off runs
=============================

The tile was built from synthesis to GDS with scan stitching, the band's VSS joined to the
switched region and the scan enable buffered, and the whole sign-off configuration was run
on it twice, with a rebuild from the clock tree between the two runs (``signoff run
signoff/crc_tile.toml --out build/signoff/crc_tile_full``). A third run followed the grid and
naming fixes below, and a fourth the rebuild with more hold margin on the pass-through inputs.

First run
---------

Besides the checks that the back end does not decide (see below), two faults were the back
end's own::

   fail removal/shift/TT: -0.018512 ns (at least 0), presetn to u_pclk_reset_sync/meta_q$_DFF_PN0_/RESETN
   fail slew/func/FF: 31 pins over; worst u_iso_clamp/g_bit[54].u_and/B 0.3458 ns (at most 0.32)

- presetn reaches its synchronizer as rst_n did, through the port buffer alone, and in shift
  mode the tester drives it against pclk from the mean arrival. Three BUFx2 now stand in front
  of that synchronizer's RESETN pins, beside the six in front of the clk synchronizer.
- The clamp enable drives the clamps along the north edge. Repair at global route had kept one
  buffer (BUFx16f, upsized to SLVT for setup) for 76 of them, which met 0.32 ns at SS
  (0.316 ns) but not at TT or FF once extracted. Fanout is now held to 24 from the clock tree
  stage on (307 buffers in 83 nets), and repair_design works to 80% of the slew limit.

Second run
----------

::

   SIGNOFF FAIL crc_tile (not signed off): 22 passed; failed: rtl, structure, crossings, ir, record

All layout, deck and timing checks but ``ir`` pass, and so do bench, coverage, mutants,
gatesim and equiv.

============================== ====================== ======================
figure                         first run              second run
============================== ====================== ======================
setup slack, func SS           +39.7 ps               +38.8 ps
hold slack, func FF            +4.0 ps                +1.1 ps
removal, shift                 -18.5 ps (TT)          met
clock slew at typical          24.5 ps                24.7 ps
port registers from the mean   6.8 ps                 7.6 ps
clock skew, arrival at SS      13.8 ps, 232 ps        16.8 ps, 232 ps
slew over the limit            31 pins (FF)           none
router violations, DRC         0, 0                   0, 0
IR drop VDD / VDD_RX / VSS     7.76 / 1.71 / 6.99 %   7.75 / 1.72 / 6.99 %
cell area                      3,582 um2              3,583 um2
power                          16.83 mW               16.83 mW
============================== ====================== ======================

The worst setup path is now the S3 to S4 residue update
(``u_combine_tree/prefix_accept`` to ``u_channel_state/residue_q``). The worst hold path is
``pt_in_data[338]`` into the pass-through register, which leaves only 1.1 ps at FF.

What is still open
------------------

- ``ir``: the limit is 0.6%. The worst VDD and VSS drops sit in the north-east corner of the
  band (54 mV at ``clkbuf_leaf_3_clk_regs``). The band has no M6 straps, since the
  pass-through pins take M6 over the north 32 um, so its current runs down 0.12 um M5 straps
  to the M6 pins below the pin span. The switched region drops 1.7%. The grid has to change
  for this, and it was not changed here.
- ``rtl``: all 537 outputs are proved equal to the RTL, but 144 registers fail and 672 have no
  partner. The RTL's ``u_channel_state.length_q[c][b]`` appear in the netlist under other
  indices (``length_q[0][100]`` and so on), so the registers are paired wrongly. This comes
  from synthesis, not from the back end.
- ``structure``: 17 constant outputs (``prdata[31:16]`` and one more) and 18 unread inputs
  (``paddr[1:0]``, ``pwdata[31:16]``) need ``[[allow]]`` entries with their reasons.
- ``crossings``: 71 crossings have no ``[[crossing]]`` entry. The drafts are in the run's
  ``crossings/unlisted.toml``.
- ``record``: ``runs/signoff.csv`` has no row for the tile yet. A run with ``--record`` makes it.

Third run
---------

Three changes went in before the tile was rebuilt from synthesis (commits cb1abe7 to d488a64):

- The channel state's per-channel words are packed arrays. As unpacked arrays Yosys mapped them
  as memories whose flops carry one flat index (``length_q[0][100]``), and ``rtl`` could not
  pair a 16 by 16 array one way only.
- Every domain has M6 straps across the whole tile: the pass-through pins on M6 take only the
  tracks clear of the straps, and the band has VDD and VSS straps every 5.4 um on M5 and M6.
- ``[[allow]]`` entries for the APB's constant and unread bits and ``[[crossing]]`` entries for
  the configuration handshake, its held data and both reset synchronizers.

Smaller cells (3,268 um2 after the scan swap, against 3,348) gave a die of 81.49 x 81.54 um.

::

   SIGNOFF FAIL crc_tile (not signed off): 25 passed; failed: slack
   fail hold/func/FF: -0.009617 ns (at least 0), pt_in_data[371] to u_passthru/pt_out_data[371]$_DFF_P_/D; 1 of 7435 endpoints miss
   drop/VDD 0.386 % (at most 0.6), 2.7 mV at clkbuf_leaf_0_clk_regs (7.074, 69.39)
   drop/VDD_RX 0.29986 % (at most 0.6), 2.1 mV at clkbuf_leaf_93_switched_clk (79.488, 54.27)
   drop/VSS 0.42129 % (at most 0.6), 2.95 mV at clkbuf_leaf_15_clk_regs (31.59, 68.58)

The one miss is a pass-through input whose routed wire came out shorter than global route had
it: the flow left +10 ps there and the extracted path misses by 9.6 ps at FF.

An ECO stage on the router's database (extraction, ``repair_timing -hold`` with delay cells,
only the new cells legalized, their nets' wires destroyed, incremental global route, detailed
route) found three endpoints (-7.9 ps by its own extraction) and put in three cells. The
detailed router then rebuilt every net, the first time for want of guides
(``checkConnectivity break`` on nets that the ECO never touched) and the second time with the
global route's guides read back, and both times OpenROAD stopped with a segmentation fault at
the end of the router's first iteration (``Error 139``), with 737,183 markers open. The ECO
script was dropped, and the tile was built again from the clock tree with more hold margin.
A margin of 25 ps on every endpoint took 4,257 hold buffers at the clock tree stage, mostly on
the scan chains' short hops, and was stopped there. The flow now repairs only the pass-through
inputs 15 ps further: ``cts.tcl`` sets ``tile_hold_margin``, and the SDC then gives those
inputs a minimum input delay of -15 ps in the flow's own session. Sign-off reads the SDC
without it.

============================== ====================== ======================
figure                         second run             third run
============================== ====================== ======================
setup slack, func SS           +38.8 ps               +48.6 ps
hold slack, func FF            +1.1 ps                -9.6 ps (one endpoint)
port registers from the mean   7.6 ps                 8.3 ps
clock slew at typical          24.7 ps                26.5 ps
IR drop VDD / VDD_RX / VSS     7.75 / 1.72 / 6.99 %   0.39 / 0.30 / 0.42 %
cells (synthesis)              21,983                 21,521
power                          16.83 mW               16.81 mW
============================== ====================== ======================

Fourth run
----------

The tile was built again from the clock tree (commit a3cf3ef) and its views written anew::

   SIGNOFF PASS crc_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold FF (ps)
   * - func
     - +54.0
     - +241.7
     - +30.4
     - +7.5
   * - standby
     - +158.2
     - +268.7
     - +30.4
     - +7.5
   * - shift
     - +766.8
     - +890.6
     - +30.4
     - +7.5

IR drop is 0.375% on VDD, 0.300% on VDD_RX and 0.381% on VSS against 0.6% (2.6, 2.1 and
2.7 mV, static at TT on the peak workload's 17.04 mW). The clock tree has 237 ps of latency,
20 ps of skew and 27.2 ps of slew at typical, and the port registers lie within 10.4 ps of the
mean. Routing and DRC have no marker beyond the stock classes. The hold repair put 1,381
buffers in at the clock tree stage and 138 at global route, against 847 and 158 in the third run. The die is 81.486 x
81.540 um, at 52.6% utilization after placement and 56.6% with the tree and repair buffers
(24,012 cells placed).

Fifth run
---------

The same layout was signed off again at commit 5ae8b8a, after the locked limits gained the
frozen outline as a goal on the die area (at most 6,650 um2) and the tile's views were
rewritten (runs/crc_tile_timing-views.rst), which the tile's own sign-off does not read::

   SIGNOFF PASS crc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Every figure equals the fourth run's: the die is 6,644.4 um2, the goals check passes and the
record check finds the figures of runs/signoff.csv.

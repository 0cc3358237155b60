crc_tile: first run to global route
===================================

This is the first run of the tile from synthesis to global route with the floorplan, grid,
scan swap and region handling in place, at a segment width of one byte. It was repeated
from a clean synthesis with the same result (global route database hash 79c67d2c).

What the flow does
------------------

- The core is sized for 52% of the cell area after the scan swap: 3,347.6 um2 of cells,
  a core of 80.244 by 80.460 um and a die of 82.404 by 82.620 um.
- 3,721 flops become SDFHx1_ASAP7_75t_R. The 6 flops of crc_sync and the 4 of
  crc_reset_sync stay as they are.
- The always-on band is the north 12.96 um. Everything outside the six datapath units is in
  it, and every new cell joins a region before each placement and legalization.
- Timing repair after the tree reads the SDC again, so that port budgets count from the mean
  clock arrival.

Results
-------

The congestion report after global route::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              162881         76366           46.88%             0 /  0 /  0
   M3              234160         80646           34.44%             0 /  0 /  0
   M4              179601         56722           31.58%             0 /  0 /  0
   M5              170483          6902            4.05%             0 /  0 /  0
   M6              113694         20903           18.39%             0 /  0 /  0
   Total           860819        241539           28.06%             0 /  0 /  0

The worst setup path at SS runs from the combine tree's registered channel select into the
channel state's residue update (S3 to S4), through the 16-to-1 select, A(8) and the XOR
with Q(7)::

   Startpoint: u_combine_tree/prefix_chan_select[13]$_SDFF_PN0_
   Endpoint: u_channel_state/residue_q[0][138]$_DFFE_PP_
   ...
                                 66.58   slack (MET)

======================================= ===================================
figure                                  value
======================================= ===================================
setup WNS, TNS at SS (global route RC)  0, 0 (worst slack +66.6 ps)
hold at FF                              +9.7 ps
overflow (whole tile, band, tree)       0
design area                             3,577 um2
core utilization (cells and taps)       55.4%
VDD_RX region                           57.9%
always-on band                          41.8%
SLVT                                    50 of 23,496 cells (0.2%)
hold buffers                            857
======================================= ===================================

Notes
-----

- The tree step's own report shows WNS -262.9 ps. It is taken before the SDC is read again
  with the tree built, while port delays still count from an ideal clock.
- Almost all hold buffers sit on port paths: 501 behind the ``rx_`` inputs and 319 behind
  pt_in_data. The ports' minimum input delay is 0 from the mean arrival (349.5 ps at SS),
  and with 5% derates the capturing registers' clock arrives later than the reference.
  The pass-through registers see the clock at 292 to 308 ps, 42 to 58 ps before the mean,
  which sign-off's port-register skew limit will not accept.
- The tree's legalization moved one cell by 34.9 um.
- Not run: detailed route, DRC, IR drop, scan stitching and extracted timing. The
  sign-off early check on the placed database passed (lock, placement, constrained,
  exceptions, sdc: SIGNOFF PARTIAL).

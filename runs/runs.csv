run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
guntur_crc_stock-adders,block,3_place,-0.299,-43.412,,,,58056,stand-in tile views; platform adder map
guntur_crc_adder-map,block,3_place,0.013,0.000,,,,58063,stand-in tile views; ABC maps the counter adders
crc_tile_synth-widths,tile,1_synth,,,,,,3080,segment width 1/2/4 gave 21983/19674/20523 cells; width 1 kept; synthesis without SLVT
crc_tile_pdn-gap,tile,2_floorplan,,,,,,,PDN-0179 where the two domains share a VSS rail; rowless row pair between the regions
crc_tile_legalizer-rows,tile,3_place,0.098,0.000,0.000,,,3388,DPL-0008 while the gap rows were missing; rows restored after pdngen; ideal clocks
crc_tile_clock-regions,tile,4_cts,0.102,0.000,0.010,,,3514,switched clock tree had joined the band; loads found by pin direction
crc_tile_groute,tile,5_1_grt,0.067,0.000,0.010,0,,3577,SS setup and FF hold with global route RC; 857 hold buffers; SLVT 0.2%
guntur_crc_standin-grt,block,5_1_grt,-0.163,-83.221,-0.255,0,,58235,stand-in tile views (tile global-route pins with budget Liberty); hold repair left out; M7 groups every 2.56 um
guntur_crc_standin-grt-tileviews,block,5_1_grt,-0.041,-3.022,-0.165,0,,58148,stand-in tile (pins and timing views from the tile's 5_1_grt); hold repair left out; M5 clock estimate
guntur_crc_standin-grt-hold,block,5_1_grt,-0.020,-0.589,-0.020,0,,58567,stand-in tile (pins and timing views from the tile's 5_1_grt); hold repair with HB delay cells; worst paths at u_tile7
crc_tile_clock-skew,tile,5_1_grt,0.024,0.000,0.010,0,,3595,ICGx4 LVT clock gate and LVT tree on an M5 wire estimate; port registers -9 to +6 ps from the mean; 1081 hold buffers
crc_tile_first-route,tile,6_final,0.009,0.000,-0.071,0,0,3595,unstitched; sign-off layout and timing only: band VSS open; scan_en slew 108 ns; shift removal -71 ps
crc_tile_signoff,tile,6_final,0.040,0.000,-0.019,0,0,3582,first whole sign-off: presetn removal -18.5 ps; clamp enable slew 0.346 ns at FF; IR 7.8%; rtl structure crossings record
crc_tile_signoff,tile,6_final,0.039,0.000,0.001,0,0,3583,second whole sign-off after fanout 24 and presetn chain: FAIL rtl structure crossings ir (VDD 7.75%) record
crc_tile_signoff,tile,6_final,0.049,0.000,-0.010,0,0,3498,third whole sign-off after packed channel state and M6 straps over the band: FAIL slack only (hold on pt_in_data[371] at FF); IR 0.39/0.30/0.42%
crc_tile_eco-hold,tile,5_2_route,,,,,,,routed-database hold ECO: 3 delay cells; detailed router rebuilt every net and crashed twice (Error 139); dropped for 15 ps more hold margin on pt_in_ in the flow
guntur_crc_trunk-grt,block,5_1_grt,-0.056,-0.153,0.010,0,,,routed tile views; own clock trunk to the tile pins; hold repaired; setup misses only at u_tile0/scan_in from the middle of the north edge
crc_tile_signoff,tile,6_final,0.054,0.000,0.007,0,0,3535,fourth whole sign-off after the rebuild from the clock tree with 15 ps more hold margin on pt_in_: SIGNOFF PASS; IR 0.37/0.30/0.38%
guntur_crc_signoff,block,6_final,-0.053,-0.053,-0.124,0,692,4126,first whole sign-off of the routed block: FAIL crossings ir drc slack clocks electrical; IR VDD 2.39 VDD_RX 2.09 VSS 5.09%
guntur_crc_block-tree,block,4_cts,-0.002,,0.008,,,57273,designed tree: trunk along the strip and a tap per tile span and edge column; registers at 504.0 ps (clk) and 416.2 ps (pclk) at SS; 1558 hold buffers
guntur_crc_block-tree,block,5_1_grt,0.003,0.000,0.010,0,,57555,global route of the designed tree with M6/M7 block grid and scan outputs above their tiles; 7 more hold buffers
guntur_crc_signoff,block,6_final,0.0435,0.000,0.0055,0,0,4215,second layout (394a3e5): designed clock tree and grid, slew ECO of 90 LVT swaps; SIGNOFF OPEN: all checks pass but ir (VDD 5.17 VDD_RX 2.65 VSS 6.44%); flat hold met, flat setup -89.7 ps on rst_n into u_tile7
crc_tile_signoff,tile,6_final,0.054,0.000,0.007,0,0,3535,fifth whole sign-off of the same layout with the die-area goals (5ae8b8a): SIGNOFF PASS
guntur_crc_release-1.0,block,6_final,0.0541,0.000,0.0033,0,0,4216,third grid (M6 over the edge columns; dense tile M7; bumps by current); release 1.0 from a clean checkout of 6d323ba; ir: VDD_RX 1.65 VSS 1.62 pass; VDD 4.48% as counted (tool row); flat setup -52.7 ps on rst_n
guntur_crc_async-inputs,block,6_final,0.0541,0.000,0.0033,0,0,4216,asynchronous inputs bounded from the pin (73e9416); same layout as release 1.0; SIGNOFF OPEN on the VDD tool row only; flat timing met in every mode (func +53.9 ps SS; hold +19.9 SS / +3.3 FF)
guntur_crc_eco-clear,block,6_final,0.0512,0.000,0.0033,0,0,4260,snapshot CLEAR as an ECO on release 1.0's routed block (e308551); 456 cells added, none moved, 979 nets rerouted; first run missed slew on 78 pins (tapped write-data copies, NAND3x1 on 18 loads), fixed by an own buffer line and a restart buffer; SIGNOFF OPEN on the VDD tool row only; flat func +53.9 ps SS, hold +3.3 ps FF
guntur_crc_release-1.1,block,6_final,0.0512,0.000,0.0033,0,0,4260,release 1.1 from a clean checkout of 2146902 (CLEAR ECO on release 1.0); databases equal the working build of e308551; changed block SIGNOFF OPEN on the VDD tool row only; tile PASS at the release bars; flat func +53.9 ps SS, hold +3.3 ps FF; block sign-offs run by hand after the views (2d02618)
crc_tile_gated,tile,6_final,0.0363,0.000,0.0063,0,0,6644,release 1.2 candidate (d44bdd1): clock gating of the channel state and the applied configuration copy; released outline kept (49.5% utilization after placement); SIGNOFF PASS 28; 15.67 mW against 17.04; 2102 hold buffers against 1517 (scan hops between channel gates)
guntur_crc_gated,block,6_final,0.0078,0.000,0.0037,0,0,4260,release 1.2 candidate (22da7db): clock gating of counters hold copy and open flags; gate taps; hold repaired after global routing; balance at SS and FF; clock ECO to LVT on two delay chains; 776 hold buffers; 132.89 mW; slack passes; FAILS clocks (west column 75.3 ps from the port mean) and ir VDD (tool row); flat timing and four-state runs fail
guntur_crc_gated_chain,block,5_1_grt,0.006,0.000,-0.057,0,,,release 1.2 candidate from the placement of 1d64292 with the chain trunk: 783 hold buffers and hold missed at global route; stopped in detailed routing
guntur_crc_gated_trunk,block,5_1_grt,0.016,0.000,0.010,0,,,same placement with the balanced trunk (62378d7): 520 hold buffers; tile pins within 10 ps at FF in the tree builder's estimate
guntur_crc_gated_trunk,block,6_final,0.0796,0.000,0.0003,0,0,3843,release 1.2 candidate second layout (ac2a772): balanced trunk; reset flop at each chain end; ECO swaps to LVT (tile 7 pin buffer; pclk tap over tile 3; pwr_rx_good first stage; iso_q to scan outputs); 516 hold buffers; 132.71 mW; SIGNOFF OPEN 29 (ir VDD tool row); flat hold -3.8 ps at FF on rx_ into tiles 4 and 5; four-state and scan shift pass
crc_tile_gated_scan-groups,tile,5_1_grt,0.0469,0.000,,0,,,release 1.2 candidate with the tile's scan order by clock gate (69bfd29): 1808 hold buffers against 2103 from the same inputs at 82da38d (setup +38.9 ps at global route there); 2.6% more wire
crc_tile_gated_clean-1.2,tile,6_final,0.0504,0.000,0.0086,0,0,6644,clean build of 69bfd29: SIGNOFF PASS 28; 15.60 mW; 1808 hold buffers; IR 0.41% at worst; port skew 13.9 ps
guntur_crc_gated_clean-1.2,block,6_final,0.1039,0.000,-0.0012,0,0,3850,clean build of 69bfd29 (make signoff end to end in 5 h 8 min): line inputs on HB2xp67; SIGNOFF FAIL 27: hold -1.2 ps at SS on a pclk scan hop and the east column 69.5 ps from the mean; ir VDD tool row; 132.06 mW; 523 hold buffers; flat hold -1.4 ps at FF (scan_in[4] into tile 0); scan shift four-state targets and views pass
guntur_crc_gated_eco-1.2,block,6_final,0.0703,0.000,0.0023,0,0,3850,swap ECO of 32bd181 by hand on a copy of the clean build of 69bfd29: pclk leaf over tile 3 to RVT; east column chain kept RVT; SIGNOFF OPEN 29 (ir VDD tool row alone); hold +8.4 ps SS +2.3 ps FF; port skew 27.4 ps; flat hold -0.6 ps at FF on scan_in[4] (d06c954 swap not yet built); scan shift and four-state pass
crc_tile_gated_release-1.2,tile,6_final,0.0504,0.000,0.0086,0,0,6644,release 1.2 (4ce1812) release build: SIGNOFF PASS 28 in the record run and PASS 29 at --release (record 20 of 20); 15.60 mW; 1808 hold buffers; same figures as the clean build of 69bfd29
guntur_crc_gated_release-1.2,block,6_final,0.0703,0.000,0.0023,0,0,3850,release 1.2 (4ce1812) release build with the swap ECO incl. scan_in[4] on HB2xp67: SIGNOFF OPEN 29 (ir VDD tool row alone) and FAIL 30 at --release on that row alone (record 20 of 20); 132.06 mW; 523 hold buffers; flat timing passes (hold +1.1 ps at FF); scan shift four-state targets views pass
crc_tile_1g25_run1,tile,5_1_grt,0.0000,0.000,,0,,,1.25 GHz grade first run (release 1.2 settings at 0.8 ns; rx_ 0.41 ns; pwr_ 0.50 ns): placed WNS -27.0 ps before repair; after the tree and at global route WNS 0 with +30.6 ps worst; SLVT 1.2%; 1737 hold buffers
crc_tile_1g25_run4,tile,4_cts,,,-0.0590,,,,grade tile with pwr_ at 0.60 ns and the pass-through margin at 5 ps: repair could not give pwr_clk_en_q 57 ps of hold at SS within setup; stopped
crc_tile_1g25_run5,tile,6_final,0.0248,0.000,-0.0072,0,0,3415,grade tile routed (pwr_ 0.55 ns; pass-through margin 5 ps; rx_ 0.47 ns): sign-off FAIL on hold at FF (pwr_stop_q -7.2 ps; 3 endpoints) and slew (6 scan enable pins to 331 ps at SS); bench OPEN on the locked runs 7/11/12; 19.52 mW; IR 0.524/0.451/0.599%; 1383 hold buffers; ECO script written and not finished
guntur_crc_1g25_trial1,block,5_1_grt,-0.0661,-0.394,,0,,,grade block on release 1.2's tile views at release 1.2 settings: iso_q to scan_out and to the far tiles' pwr_iso; rst_n/presetn/pwr_rx_good bounds counted from the reference register in the flow
guntur_crc_1g25_trial2,block,5_1_grt,-0.0236,-0.221,,0,,,sequencer tap planned 100 ps early came out 268 ps early at global route; 132 ps hold miss at SS into the counters; dropped
guntur_crc_1g25_trial3,block,5_1_grt,-0.0360,-0.152,,0,,,scan ports 0.30 ns; tile pwr_ 0.55 ns; flow bounds from the pin: counter gate enable -36 ps after the hold buffers' routing
guntur_crc_1g25_trial4,block,6_final,0.0442,0.000,-0.0267,0,0,,setup repaired 30 ps past zero; routed on release 1.2's tile views and judged with the grade tile's views: setup passes in every mode (func +44.2 / +202.4 ps); hold misses in shift only (rst_n and pwr_rx_good, -26.7 ps SS); flat timing setup passes; scan shift passes
crc_tile_gated_rebuild,tile,6_final,0.0504,0.000,0.0086,0,0,3378,release 1.2's tile rebuilt from an empty build folder at bf7fa32 (make gated-tile-views): sign-off PASS with its 20 recorded figures within tolerance; 15.60 mW; UPF read against the stitched netlist (runs/power_intent_scan.rst)
guntur_crc_gated_rebuild,block,6_final,0.0703,0.000,0.0023,0,0,3849,release 1.2's block rebuilt on that tile (make gated-block-final): setup and hold equal release 1.2's; sign-off FAIL on record alone (20 exceptions against 19: split reset bound; one command again at a77b5ca) with ir open on the VDD tool row (4.0166%); views-check equal; 3 of 16 switched tile scan pins reach their clamp through an always-on repair buffer (runs/power_intent_scan.rst)
guntur_crc_gated_clamps-try1,block,4_cts,,,,,,,release 1.2's block with each scan clamp fixed beside its switched tile pin and the pin's net dont_touch (b819af6): the clock tree stage stopped with ODB-0373 when repair_timing's pin swap reconnected switched_scan_out[14]; pin swapping left out at 8623fed (runs/scan_clamps.rst)
guntur_crc_gated_clamps-hb2,block,6_final,,,,0,0,,the same at 8623fed with the first layout's swap ECO: sign-off lvs failed (net1290 open and shorted at the HB2xp67 port buffer of scan_in[4]) and the run was stopped; slack passed; flat timing passed (runs/scan_clamps.rst)
guntur_crc_gated_clamps,block,6_final,0.0790,0.000,0.0013,0,0,3856,the same with the swap ECO less the scan_in[4] swap (5cb437f): sign-off OPEN on the VDD tool row alone (4.0149%); 132.05 mW; 513 hold buffers; flat timing passes (hold +1.8 ps at FF); each of the 16 switched tile pins drives its clamp alone at 1.58 to 1.69 um (make isolation-check); scan shift and four-state runs pass; targets and views pass (runs/scan_clamps.rst)
guntur_crc_gated_clamps-clean,block,6_final,0.0790,0.000,0.0013,0,0,3856,"make signoff-1.2 from a clean checkout of 16f10a1 on an empty build folder: the same figures as the run above (runs/signoff.csv rewritten byte for byte); tile SIGNOFF PASS; block SIGNOFF OPEN on the VDD tool row alone (4.0149%); 513 hold buffers; flat timing, scan shift, four-state, targets, power table, views and isolation check pass (runs/scan_clamps.rst)"
crc_tile_1g25-8788a3f,tile,6_final,0.0184,0.000,0.0010,0,0,3385,grade tile from an empty build folder (tile flow files as at 8788a3f; record run from make signoff at 2a0aeef) with its ECO (flow/crc_tile/eco_grade.tcl): sign-off OPEN on the locked bench's three runs alone (24 passed); setup func +23.4 / +124.6 ps; hold +1.0 ps at FF; 19.52 mW; drop 0.599%
guntur_crc_1g25-grid,block,2_floorplan,,,,,,,"make grid-trial on the grade's floorplan (tile placement views; tiles at 19.52 mW; block cells left out): release 1.2's grid VDD_RX 1.88% VSS 1.74%; grade's grid (three VDD_RX, three VSS, two VDD of eight M8 straps, 1.8 um from 4.2 um) VDD_RX 1.65% VSS 1.51%, VDD own 1.21%"
guntur_crc_1g25-8788a3f,block,5_1_grt,0.031,0.000,0.009,0,,,"grade block on the grade's grid (make signoff at 2a0aeef through routing; final stage at 8788a3f): global route setup +31 ps hold +9 ps, routed with 0 violations; hold ECO chose eight delay cells and a clock move of power-good's synchronizer, and its detailed routing stopped after 65 min with DRT-1231 on four counter scan pins: no final block, no block sign-off"
guntur_crc_1g25-43e7952,block,6_final,0.0314,0.000,0.0064,0,0,3871,"grade block on the grade's grid (make grade-block-final at 43e7952, whose hold ECO routes every net again from its guides): 83 min detailed routing to 0 violations; sign-off OPEN on signoff/pending rows alone (24 passed): hold +6.4 ps at FF, setup +31.4 ps, VDD_RX 1.6744%, VSS 1.5959%, VDD counted 5.9893% (tool row; own per-rail 1.517%); 165.27 mW; flat timing, scan shift, four-state, targets, power table and isolation check pass (runs/guntur_crc_1g25.rst)"

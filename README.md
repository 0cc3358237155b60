# guntur-crc

guntur-crc is the receive CRC checker of an eight-port packet-over-SONET framer (OC-48 to OC-768
per port) in ASAP7 at 1.0 GHz. Each port's delineator delivers one 64-bit word per cycle with
per-lane byte valids, frame flags and a channel number. The checker verifies the FCS-16 or FCS-32
of every frame on up to sixteen time-interleaved channels per port, forwards the words with
per-frame status to the packet buffer within 7 cycles, counts frames and errors per port with
an atomic snapshot-and-clear, and carries the egress block's 384-bit bus from west to east in
exactly ten cycles. The datapath of every port sits on VDD_RX, a rail that the board drops in
standby; configuration, counters, clamps and the pass-through stay on VDD.

The design is hierarchical: the tile `crc_tile` (one port) is hardened once and placed eight
times in one row inside the block `guntur_crc`, which adds the edge registers, the per-port
counters, the APB fabric and the power sequencer.

![guntur_crc routed](doc/images/guntur_crc.png)

The routed block of release 1.2 (clock gating) with its scan clamps beside their tile pins, from
the build recorded in runs/scan_clamps.rst (flow of commit 5cb437f), drawn by
`scripts/layout_png.py` from its `6_final.def` at its own aspect ratio (`--mark u_icg`). The
eight tiles sit in a row, the west and east edge columns are in blue and orange, and the strip
of counters, fabric and sequencer runs along the north edge, where the counters' clock gates are
marked in magenta.
doc/images/crc_tile.png shows the gated tile of the same build, its clock gates in magenta.
Both pictures drawn again from that build's `6_final.def` (widths 1200 and 400) equal the
committed files byte for byte.

## Status

The 1.25 GHz grade (release 1.3, clk at 0.8 ns with release 1.2's function, pins, outlines and
bump pattern) is not released or signed off: both levels sign off OPEN, on signoff/pending rows
alone. Its constraints, budgets, configurations and flow are in place (guntur-crc
specification, section Speed grade 1.25 GHz; runs/crc_tile_1g25.rst, runs/guntur_crc_1g25.rst),
and no RTL change was needed. `make signoff` builds and signs off the grade. Figures from a
build on an empty build folder: the tile and its record run from `make signoff` at 2a0aeef
(the tile's flow files are unchanged since), the block from `make grade-block-final` at
43e7952, then the block's record run, simulations and own scripts as `make signoff` runs them.

![guntur_crc_1g25 routed](doc/images/guntur_crc_1g25.png)

The grade's routed block from that build, drawn by `scripts/layout_png.py` from its
`6_final.def` (width 1200).

- Tile: SIGNOFF OPEN (24 passed), open only on the locked testbench's three runs that miss at
  0.8 ns on clk-cycle constants standing for pclk times and on the gatesim, coverage and
  mutants items that they hold up. They stand in signoff/pending, and the grade's own bench
  patch checks the same rules at the stated period (runs/speed_grade_bench.rst). Setup func
  +23.4 / +124.6 ps (SS / FF), hold +31.7 / +1.0 ps, TNS 0; 19.52 mW on the peak workload
  (15.60 mW at 1.0 GHz); drop 0.599% at its worst rail against 0.6%. The tile's ECO
  (flow/crc_tile/eco_grade.tcl) mends its power control inputs' hold and the scan enable slew.
- Block: SIGNOFF OPEN (24 passed), open on the same bench rows, on levels (the tile's OPEN
  report) and on the VDD tool row. Setup +34.7 ps in func and standby and +31.4 ps in shift at
  SS, hold +27.2 / +6.4 ps (SS / FF) in every mode, TNS 0; 165.27 mW. The grade's grid
  (flow/guntur_crc/pdn_1g25.tcl: of every eight M8 straps three VDD_RX, three VSS, two VDD)
  reads VDD_RX 1.6744% and VSS 1.5959% against 1.8%. Sign-off's VDD count charges each tile's
  whole 19.52 mW to VDD, where a tile draws 3.72 mW from it, and reads 5.9893%: a tool row in
  signoff/pending, for which the per-rail analysis of `make grade-targets` stands in (VDD
  1.517% in the block, 2.259% over both levels at 1.25 times peak).
- Block hold ECO (flow/guntur_crc/eco_hold.tcl): after the slew ECO it times each mode at SS and
  FF as sign-off does and mends every endpoint below 5 ps, with a delay cell where setup has
  room and, for power-good's synchronizer, a clock move (flow/guntur_crc/eco_clocks_1g25.tcl);
  it then routes the whole block again in detail from the guides (83 min on 8 threads). On
  this build it chose eight cells and the move.
- Own scripts on the same layout: scan shift (8 chains, 35,413 flops), the four-state runs,
  flat timing (hold +0.3 ps at FF in shift mode, +4.2 ps in func), targets, power table and
  isolation check pass.
- Open: the locked bench rows at 0.8 ns and the items they hold up; the VDD tool row; thin hold
  at FF inside the tile (+1.0 ps alone, +0.3 ps in flat timing) and thin flat setup at SS in
  func (+3.8 ps); release 1.3 is not built or declared (runs/guntur_crc_1g25.rst, section
  Sign-off).

Release 1.2 is commit 4ce1812: release 1.1's function, pins and outlines with power recovery
by clock gating. The registers that reload their own value are clocked through the kit's
clock gate (eco/clock_gating_rtl.patch on CLEAR), and both levels are laid out again with
release 1.1's outlines, pins, pin order, bump pattern and grids
(runs/guntur_crc_power-recovery.rst). Its figures come from the release build recorded in
runs/release-1.2.rst: `make signoff` from a clean checkout of 69bfd29 on an empty build folder
(5 h 8 min on 15 cores), then `make signoff` and `make release` at 4ce1812 on a copy of that
build folder, where by content only the block's final stage and the steps after it ran again
(the swap ECO script is the one design input that changed).

Release 1.2's block was then laid out again with each of its sixteen scan clamps fixed beside
the switched tile pin that drives it, on a net that no repair may buffer (runs/scan_clamps.rst),
so that no always-on cell stands between a switched tile output and its isolation. The tile, its
layout and its figures are the release build's; the block's figures below are those of the new
layout, built with the flow of commit 5cb437f (its swap ECO regrouped since, with the same
layout) on the kept build folder and signed off there (record and release runs). `make
signoff-1.2` from a clean checkout of 16f10a1 on an empty build folder then gave the same
recorded figures, views and clamp loads (runs/scan_clamps.rst). Its pins, outline, bump pattern
and grids are unchanged.

- Tile (signoff/crc_tile_gated.toml): SIGNOFF PASS (28 passed), and SIGNOFF PASS at the
  release bars (29 passed, its 20 recorded figures within tolerance).
- Block (signoff/guntur_crc_gated.toml): SIGNOFF OPEN, 29 passed, `ir` open on the VDD row
  alone. At the release bars, where an open item counts as failed, SIGNOFF FAIL on that row
  alone (30 passed, its 20 recorded figures within tolerance). That row is a tool row in
  signoff/pending: sign-off charges each tile's whole 15.60 mW to VDD, where a tile draws 3.21
  mW from it, and reads 4.01% against 1.8%. The per-rail analysis of `make targets` stands in
  (VDD 1.026% in the block). VDD_RX 1.51% and VSS 1.46% pass. The block is therefore not
  SIGNOFF PASS.
- Power on sign-off's peak workload: 132.05 mW against 148.44 mW in release 1.1, 11.0% less
  (goal at most 136.5 mW: met); a tile 15.60 mW against 17.04 mW.
- Power per mode and rail from simulations of the final netlists, VDD_RX / VDD in mW: peak
  110.8 / 33.4, idle 45.8 / 30.8, standby off / 30.7 (release 1.1: 123.8 / 36.6, 58.5 /
  34.9, off / 34.8).
- Hold buffers: 513 in the block (release 1.1: 1,566; goal at most 783) and 1,808 in the tile
  (release 1.1: 1,517).
- Worst slack, outputs included, SS / FF, TNS 0 everywhere: block setup func and standby +79.0
  / +208.1 ps, shift +252.5 / +587.4 ps, hold +16.4 / +1.3 ps in every mode; tile setup func
  +50.4 / +213.3 ps, standby +116.3 / +260.1 ps, shift +797.3 / +905.8 ps, hold +24.6 / +8.6
  ps (standby +32.7 / +12.5 ps).
- Own checks on the final netlists and layouts pass: flat timing in every mode at SS and FF
  (setup func +50.4 / +212.0 ps, hold +16.4 / +1.8 ps), scan shift through every chain (4 and
  8 chains), the four four-state runs, `make targets` (drop over both levels at 1.25 times
  peak, each rail with its own current: VDD 1.624%, VDD_RX 1.978%, VSS 2.285%; SLVT 0.3% in
  the tile), the isolation check (each of the sixteen switched tile pins drives its clamp
  alone, 1.58 to 1.69 um away) and the views (the block's pin and bump views and the tile's
  pin view equal the committed ones). The gated RTL is proved equal to release 1.1's with each
  gate read as an enable (`make gate-equiv`).
- Open: the VDD tool row; thin hold margins at FF (+1.3 ps in the block, +1.8 ps in flat
  timing); downsizing and threshold recovery after the tree were not made; the build's
  content stamps hold absolute paths (runs/release-1.2.rst lists each). No power-aware checker is
  installed, so the UPF of both levels was read against the stitched netlists by a probe
  (runs/power_intent_scan.rst), and `make isolation-check` holds the clamps' inputs.
- Since 4ce1812: the power intent of both levels states the stitched scan outputs (the tile's
  `iso_rx_out` leaves out `scan_out[1:0]`, and the block's `iso_rx_scan` isolates them by
  `u_scan_clamp`), and `make gated-views` hands it off with the block's new layout.

Changes since release 1.1: the RTL patch eco/clock_gating_rtl.patch adds 17 clock gates to a
tile (16 channel gates and one for the applied configuration copy) and 8 a port to the block
(five counters, the hold register, the open flags and the snapshot copy on pclk), each with
`scan_en` as its test enable; the function is release 1.1's as the locked bench judges it. Both
levels are laid out anew from it: the block's clock tree, hold repair and scan order were
changed at the causes of its hold buffers (runs/guntur_crc_hold-buffers.rst), the tile's chains
take the flops of one gate in a row, the line inputs' port buffers are delay cells, and a
scripted swap ECO on the block's router database sets the masters of a few clock and port cells
(flow/guntur_crc/eco_swap.tcl; flow/guntur_crc/eco_swap_scan_in.tcl, the first layout's swap of
the `scan_in[4]` port buffer, was part of it up to commit 988e80c and stands outside the build
since). The outlines, pins, pin order, bump pattern and grids are release 1.1's, and `make
views-check` holds the pin and bump views to the committed ones.

`make signoff` builds and signs off release 1.2; release 1.1 has `make signoff-1.1` and `make
release-1.1`.

Release 1.1 is commit 2146902: release 1.0 with snapshot CLEAR (SNAPSHOT bit 0, guntur-crc
interface, section Counter registers), built from a clean checkout and recorded in
runs/release-1.1.rst. Its tile is signed off (SIGNOFF PASS, and PASS at the release bars). Its
changed block `guntur_crc` (signoff/guntur_crc_eco.toml) passes every check but one, SIGNOFF
OPEN with `ir` open on the same VDD tool row (4.48%), with `make targets` standing in (1.17% in
the block). Flat timing, scan shift, the four-state runs and `make targets` pass on it.

Changes since release 1.0: CLEAR was added as an ECO on release 1.0's routed block. rtl/ and
tb/ stay at release 1.0, so `make` still rebuilds that database. The RTL and bench changes are
patches in eco/ that make applies to a copy, and `flow/guntur_crc/eco_clear.tcl` adds 456 cells
beside the counters, moves no release cell and routes again only the nets that it touched and
the neighbours that the router moved (runs/guntur_crc_eco_clear.rst). The changed block has its
own sign-off configuration (the same locked limits, a frozen table against release 1.0's
database and goals on what the ECO may change), and `make views` hands it off; its pin and bump
views equal release 1.0's. `make gated-views` hands off release 1.2 instead.

Release 1.0 is commit 6d323ba (runs/release-1.0.rst). Commit 73e9416 then bounded `rst_n`,
`presetn` and `pwr_rx_good` from the clock edge at the pin in the block's sign-off constraints,
with the same layout (runs/guntur_crc_signoff.rst, section Asynchronous inputs from the pin).

RTL is frozen at commit cb1abe7: from then on an RTL change needs a reason from a report, a
review finding or a failing test, and since release 1.0 it is made as an ECO. The figures below
are release 1.2's, from its release build (runs/release-1.2.rst, and the rows of the gated
levels in runs/signoff.csv and runs/runs.csv). Earlier releases' figures are in
runs/release-1.1.rst and runs/release-1.0.rst, and their clock tree, size and floorplan figures
in runs/crc_tile_signoff.rst, runs/guntur_crc_signoff.rst, runs/guntur_crc_block-tree.rst and
runs/guntur_crc_eco_clear.rst.

| target (specification) | tile `crc_tile` | block `guntur_crc` | run |
|---|---|---|---|
| core clock 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty (setup WNS at SS / FF, TNS 0 where met) | func +50.4 / +213.3 ps, standby +116.3 / +260.1 ps, shift +797.3 / +905.8 ps | func +79.0 / +208.1 ps, standby +79.0 / +208.1 ps, shift +252.5 / +587.4 ps; flat timing: func +50.4 / +212.0 ps, standby +79.0 / +212.3 ps, shift +272.5 / +583.4 ps | tile: record run and flat timing of the release build (runs/release-1.2.rst, section The release build; runs/runs.csv, row crc_tile_gated_release-1.2); block: record run and flat timing of the layout with the clamps beside their pins (runs/scan_clamps.rst; runs/runs.csv, row guntur_crc_gated_clamps) |
| hold at SS and FF, 8 ps uncertainty | func and shift +24.6 / +8.6 ps, standby +32.7 / +12.5 ps | +16.4 / +1.3 ps in every mode; flat timing: func +16.4 / +1.8 ps, standby +16.4 / +1.8 ps, shift +8.4 / +1.8 ps | as above |
| clock tree at sign-off's bars (port registers within 50 ps of the mean, clock slew at most 60 ps at typical) | port registers within 13.9 ps, slew 25.2 ps; 1,808 hold buffers | port registers within 24.4 ps (func, SS), slew 39.5 ps; 513 hold buffers (goal at most 783) | tile: record run of the clean build of 69bfd29 (runs/release-1.2.rst, section Verdicts of the clean build); block: record run of the layout with the clamps beside their pins (runs/scan_clamps.rst); hold buffers: each build's repair logs |
| power on the peak workload at the typical corner (release 1.2's goal at most 136.5 mW) | 15.60 mW | 132.05 mW, 11.0% below release 1.1: goal met | tile: record run of the release build (runs/release-1.2.rst, section Power, before and after); block: record run of runs/scan_clamps.rst |
| throughput, words per cycle per port (goal at least 1.0) | 1.0 | 1.0 | bench `+test=workload` in the record runs of the release build (runs/signoff.csv) |
| latency rx_ to pb_ (goal at most 9 cycles) | 7 cycles | 7 cycles | as above |
| tile about 26,000 cells, block about 13,000 of its own | 18,605 synthesized from the gated RTL | 18,958 synthesized from the gated RTL; the plan takes the measured size (guntur-crc specification) | record runs of the release build (runs/signoff.csv, rows crc_tile_gated and guntur_crc_gated) |
| die area at most 6,650 um2 (tile) and 75,000 um2 (block) | 6,644.4 um2, release 1.1's outline of 81.486 x 81.540 um | 74,961.8 um2, release 1.1's outline of 746.334 x 100.44 um | sign-off goals in the record runs of the release build (runs/signoff.csv) |
| tile near-square, 52% utilization | release 1.1's outline and floorplan; tile utilization and shape and the region utilization pass | | `make targets` on the release build (runs/release-1.2.rst) |
| block: eight tiles in a row, channels at most 10 um, signals to M7, power on M8 and M9 | sign-off's routing check passes | release 1.1's tile row and grids; channel widths and the M8 and M9 straps pass in `make targets`; sign-off's drc and routing checks pass | record runs and `make targets` of the release build (runs/release-1.2.rst) |
| static IR drop within 3% at 1.25 times peak power, both rails (0.6% tile, 1.8% block at measured power) | 0.399% VDD, 0.389% VDD_RX, 0.407% VSS | VDD_RX 1.508%, VSS 1.455%; VDD 4.015% as sign-off counts it, 1.026% with the tiles' own VDD current; over both levels at 1.25 times: VDD 1.624%, VDD_RX 1.978%, VSS 2.285% with each rail's own current | tile: record run of the release build (runs/release-1.2.rst); block: record run and `make targets` of runs/scan_clamps.rst |
| four-state simulation with the switched logic unknown | run with the block | `reset`, `standby`, `rail` and `rail_at_fall` pass on the final netlists of the block with the clamps beside their pins | `make gated-fourstate-final` (runs/scan_clamps.rst) |
| scan shift through every chain | 4 chains, 3,721 flops pass | 8 chains, 35,413 flops pass (Verilator) | `make gated-scan-shift` (tile: runs/release-1.2.rst; block: runs/scan_clamps.rst) |
| coverage 90% of lines and branches, mutants | coverage and mutants pass | coverage and mutants pass; one mutant survives (`u_counters5.abort_count_q[31]` held at 0) | record runs of the release build (runs/release-1.2.rst) and of runs/scan_clamps.rst |

## Tools and own checks

Sign-off is the machine's `signoff` command. The project's own scripts cover what it does not
measure, and each was seen to fail on a bad input:

| script | what it checks |
|---|---|
| `scripts/check_floorplan.py`, `scripts/check_block_floorplan.py` | placed tile and block against the floorplan targets (utilization, regions, pins, straps, layers, channels) |
| `scripts/check_targets.py` (`make targets`) | SLVT share, tile utilization and shape, region utilization, channel widths, M8/M9 straps, and the per-tile IR table: each tile's drop plus the block's at 1.25 times peak against 3% (VDD_RX and VSS as sign-off counts them, VDD printed only) |
| `scripts/ir_block_rails.py` (`make targets`) | the block's static drop with each tile's VDD and VDD_RX charged with its own current, where sign-off charges the tile's whole power to every rail; it must agree with sign-off within 0.1 points where both count the same currents, and it stands in for sign-off's VDD item |
| `scripts/check_isolation.py` (`make isolation-check`) | nothing stands between a switched output and its clamp: each clamp gate of the tile takes its data from a cell of the switched region, and each switched tile pin of the block drives its scan clamp alone, within 5 um, on a dont_touch net, after placement and in the routed block; `make isolation-check-selftest` runs it on wrong copies of the routed databases |
| `scripts/flat_timing.py` (`make flat-timing`) | setup and hold across both levels in sta, both netlists and each tile's SPEF by instance, every mode at SS and FF |
| `scripts/ir_grid_trial.py` (`make grid-trial`) | not a check: a trial grid's drop per rail on a routed block, with sign-off's and each rail's own currents |
| `scripts/boundary_paths.py` (`make boundary-paths`) | the worst paths across the tile pins, flat against the block through the tile's view (not part of sign-off) |
| `scripts/scan_shift_sim.py` (`make scan-shift`) | a pattern flushed through every chain of the final netlists (Verilator, cell models from the kit's Liberty) |
| `scripts/fourstate.py` (`make fourstate-final`) | four-state simulations of the final netlists in Icarus: standby, wake, the DR-7 variants and reset |
| `flow/lib/check_lef.tcl`, `flow/lib/check_liberty.tcl` (`make views`) | each hand-off LEF and Liberty read back, and the block's LEF held to the pin view |

## Using the repository

Tools needed on the machine: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout's Python module (`$PYTHON_EXE`) and Python 3 with pytest.

| command | what it does |
|---|---|
| `make ci` | the test command: the reference model's tests, the design files' check, and function sign-off of the delivered release 1.2 at both levels on its patched copy at 1.0 GHz (lock, design, bench, mutants and coverage), and release 1.2's tile flow through global placement with early sign-off of both levels and the floorplan checks; its measured time is in runs/ci.rst |
| `make ci-grade` | the 1.25 GHz grade's items, outside CI while the grade is not released: sign-off of its lock, design and bench at both levels, its tile through global placement, early sign-off of both levels and the floorplan checks |
| `make model-test` | the reference model's tests |
| `make tile-place`, `make block-place` | the flow of one level through placement |
| `make tile-views`, `make block-final` | the tile to GDS and its Liberty and abstract, the block to GDS; a stage runs again when its inputs' content changes |
| `make views` | the hand-off views of both levels in `build/views/` (GDS, LEF, Liberty at SS, FF and typical, netlist, SPEF, SDC per mode, UPF, pin and bump views) |
| `make views-check` | the pin and bump views built again and compared with their committed copies in `views/` |
| `make eco-tree`, `make eco-synth`, `make eco-final` | release 1.1: the patched copy of rtl/ and tb/, its synthesis, and the CLEAR ECO on release 1.0's routed block to GDS |
| `make gated-tree`, `make gated-tile-views`, `make gated-block-final`, `make gated-views` | release 1.2: the patched copy with clock gating, the gated tile to GDS and views, the gated block to GDS, and the hand-off views from both |
| `make gated-scan-shift`, `make gated-fourstate-final`, `make gated-flat-timing`, `make gated-targets`, `make gated-power-table`, `make gated-isolation-check`, `make gated-boundary-paths` | the own scripts on release 1.2's netlists and layouts (`make signoff-1.2` runs the first six) |
| `make grade-tree`, `make grade-tile-views`, `make grade-block-final`, `make grade-views` | the 1.25 GHz grade (release 1.3): its patched copy, the tile to GDS and views, the block to GDS, and the hand-off views from both in `build/views_1g25/` |
| `make grade-scan-shift`, `make grade-fourstate-final`, `make grade-flat-timing`, `make grade-targets`, `make grade-power-table`, `make grade-isolation-check`, `make grade-boundary-paths` | the own scripts on the grade's netlists and layouts, with its SDC files and clk at 0.8 ns (`make signoff` runs the first six) |
| `make gate-equiv`, `make gate-equiv-selftest` | release 1.2's RTL proved equal to release 1.1's with each clock gate read as an enable, and wrong variants that must fail the proof |
| `make designs`, `make designs-check` | the design files of the patched copies written from their releases' design files, or compared with the committed ones |
| `make signoff` | the 1.25 GHz grade from a clean checkout to GDS at both levels, the whole sign-off of the tile and of the block, and the own scripts on them |
| `make release` | after `make signoff`, the release bars at both levels, against the figures that it recorded |
| `make signoff-1.2`, `make release-1.2` | the same for release 1.2 at 1.0 GHz |
| `make signoff-1.1`, `make release-1.1` | the same for release 1.1: release 1.0's tile and block, the CLEAR ECO and the three sign-off configurations |
| `make swap-whatif`, `make downsize-whatif` | what-if timing of master swaps on a routed block with sign-off's parasitics per mode and corner, and OpenROAD's power recovery on a routed tile (not part of sign-off) |
| `make grid-trial` | a block grid and bump pattern (`GRID_TRIAL_PDN`, `GRID_TRIAL_BUMPS`) built on the routed block and its static drop per rail, before the layout is rebuilt |

`.ci/run` installs pytest and calls `make ci`. CI misses its aim of 20 minutes: it took 32 min
35 s from a fresh clone of commit 220a501 on this machine's 15 cores (row `ci:time` in
signoff/pending). The time goes to compiling the block bench in Verilator six times, three
builds for each level, since the tile is tested through the block's bench (runs/ci.rst).

`make -n signoff`, `make -n release` and the other targets whose recipes call `$(MAKE)` run
those lines even under `-n`, and so start real flow and sign-off runs. Check such a recipe by
reading it, or parse the Makefile with `make -n` on a target that does not exist.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking block testbench and the tile's replay bench |
| `eco/` | the changes since release 1.0 as patches to rtl/ and tb/, applied in the order that flow/guntur_crc/eco.mk and flow/gated.mk give |
| `designs/` | the design files of each release, those of the patched copies generated by `scripts/design_variant.py` |
| `model/` | Python reference model and its tests |
| `tests/cases/` | vectors generated by the model (`python3 -m model.guntur_model.vectors`) |
| `constraints/` | SDC per level and mode (`func`, `standby`, `shift`) |
| `flow/` | Tcl library and per-level flow settings and stage scripts |
| `upf/` | power intent of both levels |
| `signoff/` | sign-off configurations and the locked limits |
| `views/` | the pin and bump views of the block, generated from the routed database |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

# guntur-crc

guntur-crc is the receive CRC checker of an eight-port packet-over-SONET framer (OC-48 to OC-768
per port) in ASAP7 at 1.0 GHz. Each port's delineator delivers one 64-bit word per cycle with
per-lane byte valids, frame flags and a channel number. The checker verifies the FCS-16 or FCS-32
of every frame on up to sixteen time-interleaved channels per port, forwards the words with
per-frame status to the packet buffer within 7 cycles, counts frames and errors per port, and
carries the egress block's 384-bit bus from west to east in exactly ten cycles. The datapath of
every port sits on VDD_RX, a rail that the board drops in standby; configuration, counters,
clamps and the pass-through stay on VDD.

The design is hierarchical: the tile `crc_tile` (one port) is hardened once and placed eight
times in one row inside the block `guntur_crc`, which adds the edge registers, the per-port
counters, the APB fabric and the power sequencer.

![crc_tile routed](doc/images/crc_tile.png)

The routed tile (commit a3cf3ef, drawn by `scripts/layout_png.py` from `6_final.def`): the
VDD_RX region in blue, the always-on band along the north edge in orange.

## Status

The tile `crc_tile` is signed off: `signoff run signoff/crc_tile.toml` gives SIGNOFF PASS in
every mode (runs/crc_tile_signoff.rst, fourth run). The block `guntur_crc` is **not signed
off**; its open items stand in `signoff/pending` with their figures (runs/guntur_crc_signoff.rst).
RTL is frozen at commit cb1abe7: from then on an RTL change needs a reason from a report, a
review finding or a failing test.

| target (specification) | tile `crc_tile` | block `guntur_crc` | run |
|---|---|---|---|
| core clock 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | sign-off: func +54.0 ps, standby +158.2 ps, shift +766.8 ps | sign-off: -53.2 ps on scan_out[5] in func and standby, all else met; flat timing -134.6 ps on the same path | runs/crc_tile_signoff.rst (5cd84cc), runs/guntur_crc_signoff.rst |
| hold at FF, 8 ps uncertainty | sign-off: +7.5 ps in every mode | sign-off: -2.3 ps at FF (2 endpoints) in func and standby; shift: -57 ps hold on pwr_rx_good and -124 ps removal on presetn at SS; flat timing -34.6 ps at FF between tile 0 and its counters | as above |
| clock tree at sign-off's bars (port registers within 5% of the mean, clock slew at most 60 ps at typical) | port registers within 10.4 ps, slew 27.2 ps | edge columns up to 68.9 ps from the mean, 179 ps slew on 51 counter clock pins | runs/crc_tile_signoff.rst, runs/guntur_crc_signoff.rst |
| throughput, words per cycle per port (goal at least 1.0) | 1.0 | 1.0 | bench `+test=workload` |
| latency rx_ to pb_ (goal at most 9 cycles) | 7 cycles | 7 cycles | bench `+test=workload` |
| tile about 26,000 cells, block about 13,000 of its own | 21,521 synthesized, 24,012 placed | about 24,300 of its own; listed in signoff/pending | runs/crc_tile_signoff.rst, signoff/pending |
| SLVT at most 28% of cells | 0.3% (run a621d83) | not measured on the final block | `make targets` |
| tile near-square, 52% utilization | 81.486 x 81.540 um; 52.6% after placement, 56.6% final; VDD_RX region 55.4%, band 37.8% | | `make floorplan-check`, runs/crc_tile_signoff.rst |
| block: eight tiles in a row, channels at most 10 um, signals to M7, power on M8 and M9 | signals on M2 to M6 | 746.3 x 100.4 um die, channels 9.6 um, signals M2 to M7, M8 and M9 straps only; DRC: 577 M6.W.2 and 115 V7.M7.EN.1 markers from the block grid | runs/guntur_crc_signoff.rst |
| static IR drop within 3% at 1.25 times peak power, both rails (0.6% tile, 1.8% block at measured power) | 0.375% VDD, 0.300% VDD_RX, 0.381% VSS | 2.39% VDD (each tile's whole power charged to VDD), 2.09% VDD_RX, 5.09% VSS; at 1.25 times over both levels VDD_RX 2.99%, VSS 6.8% | runs/crc_tile_signoff.rst, runs/guntur_crc_signoff.rst |
| four-state simulation with the switched logic unknown | not run on the final netlists; passes on synthesized netlists, 4 edges of unknown at pb_ when forced at the power-good fall (DR-7) | | `make fourstate-rail` (539062b) |
| scan shift through every chain | final netlist: 4 chains, 3,721 flops pass | final netlist: 35,405 flops on 8 chains; simulation not finished | `make scan-shift` |
| coverage 90% of lines and branches, mutants | 100% / 100%; mutants 96.7% and 95% | coverage passes, mutants pass | sign-off (CI) |

## Tools and own checks

Sign-off is the machine's `signoff` command. The project's own scripts cover what it does not
measure, and each was seen to fail on a bad input:

| script | what it checks |
|---|---|
| `scripts/check_floorplan.py`, `scripts/check_block_floorplan.py` | placed tile and block against the floorplan targets (utilization, regions, pins, straps, layers, channels) |
| `scripts/check_targets.py` (`make targets`) | SLVT share, tile utilization and shape, region utilization, channel widths, M8/M9 straps, and the per-tile IR table: each tile's drop plus the block's at 1.25 times peak against 3% |
| `scripts/ir_block_rails.py` (`make targets`) | the block's static drop with each tile's VDD and VDD_RX charged with its own current, where sign-off charges the tile's whole power to every rail; it must agree with sign-off within 0.1 points where both count the same currents |
| `scripts/flat_timing.py` (`make flat-timing`) | setup and hold across both levels in sta, both netlists and each tile's SPEF by instance, every mode at SS and FF |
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
| `make ci` | the test command: model tests, sign-off of lock, design, bench, mutants and coverage at both levels, the tile flow through global placement, early sign-off of both levels and the floorplan checks |
| `make model-test` | the reference model's tests |
| `make tile-place`, `make block-place` | the flow of one level through placement |
| `make tile-views`, `make block-final` | the tile to GDS and its Liberty and abstract, the block to GDS; a stage runs again when its inputs' content changes |
| `make views` | the hand-off views of both levels in `build/views/` (GDS, LEF, Liberty at SS, FF and typical, netlist, SPEF, SDC per mode, UPF, pin and bump views) |
| `make views-check` | the pin and bump views built again and compared with their committed copies in `views/` |
| `make signoff` | every level from a clean checkout to GDS, then the whole sign-off of both levels and the own scripts |

`.ci/run` installs pytest and calls `make ci`.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking block testbench and the tile's replay bench |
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

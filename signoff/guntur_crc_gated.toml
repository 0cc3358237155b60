include = ["signoff/guntur_crc.limits.toml", "signoff/guntur_crc.bumps.toml", "signoff/guntur_crc_shared.toml", "signoff/guntur_crc_modes.toml",
           "signoff/guntur_crc_clear.toml"]
design = "designs/guntur_crc_gated.json"
patience = 4

# Release 1.2: both levels laid out again from the patched copy that make gated-tree writes.
[vars]
tile_views = "build/crc_tile_gated/views"
gated_results = "build/guntur_crc_gated/results/asap7/guntur_crc/base"

[files]
synth = "$gated_results/1_2_yosys.v"
odb = "$gated_results/6_final.odb"
gds = "$gated_results/6_final.gds"

# HARDENED TILE
# Each copy counts with the power of the gated tile's own run.

[[macro]]
name = "crc_tile"
lef = "$tile_views/crc_tile.lef"
gds = "$tile_views/crc_tile.gds"
lib = { slow = "$tile_views/crc_tile_slow.lib", fast = "$tile_views/crc_tile_fast.lib", typical = "$tile_views/crc_tile_typical.lib" }
report = "build/signoff/crc_tile_gated/report.json"

# POWER
# 8% below release 1.1's 148.44 mW, on the same workload at the same period.
[[goal]]
figure = "power_mw"
max = 136.5

# WEST EDGE COLUMN CLOCKED EARLY
# The gated flow plans the west edge column 45 ps before the other registers (BLOCK_CLOCK_ADVANCE),
# so that pt_in_, whose minimum delay is 0 from the mean arrival, keeps hold at FF with one buffer
# a bit. The column's setup from pt_in_ keeps over 200 ps at SS, and the integration notes give the
# top the column's early capture edge.
[[timing.offset]]
name = ["u_edge_west/*"]
reason = "the west edge column takes its clock early by plan, for the hold of pt_in_ from the pins"

# The pin and bump views that we hand off are generated from the routed database and the
# floorplan, and must equal their committed copies.
[[rebuilt]]
committed = "views/guntur_crc_pins.csv"
built = "build/views/guntur_crc/guntur_crc_pins.csv"

[[rebuilt]]
committed = "views/guntur_crc_bumps.csv"
built = "build/views/guntur_crc/guntur_crc_bumps.csv"

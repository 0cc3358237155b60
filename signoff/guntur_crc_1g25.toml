include = ["signoff/guntur_crc_1g25.limits.toml", "signoff/guntur_crc.bumps.toml", "signoff/guntur_crc_shared.toml",
           "signoff/guntur_crc_1g25_modes.toml", "signoff/guntur_crc_clear.toml"]
design = "designs/guntur_crc_1g25.json"
patience = 4

# The 1.25 GHz grade (release 1.3): both levels laid out again from the patched copy that make
# grade-tree writes, with release 1.2's outlines, pins and bump pattern.
[vars]
tile_views = "build/crc_tile_1g25/views"
grade_results = "build/guntur_crc_1g25/results/asap7/guntur_crc/base"

[files]
synth = "$grade_results/1_2_yosys.v"
odb = "$grade_results/6_final.odb"
gds = "$grade_results/6_final.gds"

# HARDENED TILE
# Each copy counts with the power of the grade's tile run.

[[macro]]
name = "crc_tile"
lef = "$tile_views/crc_tile.lef"
gds = "$tile_views/crc_tile.gds"
lib = { slow = "$tile_views/crc_tile_slow.lib", fast = "$tile_views/crc_tile_fast.lib", typical = "$tile_views/crc_tile_typical.lib" }
report = "build/signoff/crc_tile_1g25/report.json"

# WEST EDGE COLUMN CLOCKED EARLY
# The flow plans the west edge column ahead of the other registers (BLOCK_CLOCK_ADVANCE), so
# that pt_in_, whose minimum delay is 0 from the mean arrival, keeps hold at FF with few
# buffers, and the integration notes give the top the column's early capture edge.
[[timing.offset]]
name = ["u_edge_west/*"]
reason = "the west edge column takes its clock early by plan, for the hold of pt_in_ from the pins"

# The pin and bump views that we hand off are generated from the routed database and the
# floorplan, and must equal their committed copies.
[[rebuilt]]
committed = "views/guntur_crc_1g25_pins.csv"
built = "build/views_1g25/guntur_crc/guntur_crc_pins.csv"

[[rebuilt]]
committed = "views/guntur_crc_bumps.csv"
built = "build/views_1g25/guntur_crc/guntur_crc_bumps.csv"

include = ["signoff/guntur_crc.limits.toml", "signoff/guntur_crc.bumps.toml", "signoff/guntur_crc_shared.toml", "signoff/guntur_crc_modes.toml"]
design = "designs/guntur_crc.json"
patience = 4

# The tile's views come from its routed layout. CI's early run points them at the placed tile's.
[vars]
tile_views = "build/crc_tile/views"

[files]
synth = "build/guntur_crc/results/asap7/guntur_crc/base/1_2_yosys.v"
odb = "build/guntur_crc/results/asap7/guntur_crc/base/6_final.odb"
gds = "build/guntur_crc/results/asap7/guntur_crc/base/6_final.gds"

# HARDENED TILE

[[macro]]
name = "crc_tile"
lef = "$tile_views/crc_tile.lef"
gds = "$tile_views/crc_tile.gds"
lib = { slow = "$tile_views/crc_tile_slow.lib", fast = "$tile_views/crc_tile_fast.lib", typical = "$tile_views/crc_tile_typical.lib" }

# The pin and bump views that we hand off are generated from the routed database and the
# floorplan, and must equal their committed copies.
[[rebuilt]]
committed = "views/guntur_crc_pins.csv"
built = "build/views/guntur_crc/guntur_crc_pins.csv"

[[rebuilt]]
committed = "views/guntur_crc_bumps.csv"
built = "build/views/guntur_crc/guntur_crc_bumps.csv"

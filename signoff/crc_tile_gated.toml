include = ["signoff/crc_tile.limits.toml", "signoff/crc_tile_shared.toml",
           "signoff/crc_tile_modes.toml"]
design = "designs/crc_tile_gated.json"
patience = 3

# Release 1.2: the tile laid out again from the patched copy that make gated-tree writes.
[files]
synth = "build/crc_tile_gated/results/asap7/crc_tile/base/1_2_yosys.v"
odb = "build/crc_tile_gated/results/asap7/crc_tile/base/6_final.odb"
gds = "build/crc_tile_gated/results/asap7/crc_tile/base/6_final.gds"

# The tile keeps release 1.1's outline, pins and pin order.
[[rebuilt]]
committed = "views/crc_tile_pins.csv"
built = "build/views/crc_tile/crc_tile_pins.csv"

include = ["signoff/crc_tile_1g25.limits.toml", "signoff/crc_tile_shared.toml",
           "signoff/crc_tile_1g25_modes.toml"]
design = "designs/crc_tile_1g25.json"
patience = 3

# The 1.25 GHz grade (release 1.3): the tile laid out again from the patched copy that make
# grade-tree writes.
[files]
synth = "build/crc_tile_1g25/results/asap7/crc_tile/base/1_2_yosys.v"
odb = "build/crc_tile_1g25/results/asap7/crc_tile/base/6_final.odb"
gds = "build/crc_tile_1g25/results/asap7/crc_tile/base/6_final.gds"

# The tile keeps release 1.2's outline, pins and pin order.
[[rebuilt]]
committed = "views/crc_tile_1g25_pins.csv"
built = "build/views_1g25/crc_tile/crc_tile_pins.csv"

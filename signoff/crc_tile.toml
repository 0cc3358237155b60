include = ["signoff/crc_tile.limits.toml", "signoff/crc_tile_shared.toml",
           "signoff/crc_tile_modes.toml"]
design = "designs/crc_tile.json"
patience = 3

[files]
synth = "build/crc_tile/results/asap7/crc_tile/base/1_2_yosys.v"
odb = "build/crc_tile/results/asap7/crc_tile/base/6_final.odb"
gds = "build/crc_tile/results/asap7/crc_tile/base/6_final.gds"

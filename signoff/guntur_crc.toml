include = ["signoff/guntur_crc.limits.toml", "signoff/guntur_crc.bumps.toml"]
design = "designs/guntur_crc.json"
patience = 4

[files]
synth = "build/guntur_crc/results/asap7/guntur_crc/base/1_2_yosys.v"
odb = "build/guntur_crc/results/asap7/guntur_crc/base/6_final.odb"
gds = "build/guntur_crc/results/asap7/guntur_crc/base/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/guntur_crc/func.sdc"]

[[mode]]
name = "standby"
sdc = ["constraints/guntur_crc/standby.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/guntur_crc/shift.sdc"]

# HARDENED TILE

[[macro]]
name = "crc_tile"
lef = "build/crc_tile/views/crc_tile.lef"
gds = "build/crc_tile/views/crc_tile.gds"
lib = { slow = "build/crc_tile/views/crc_tile_slow.lib", fast = "build/crc_tile/views/crc_tile_fast.lib", typical = "build/crc_tile/views/crc_tile_typical.lib" }

# SCAN PORTS OUTSIDE SHIFT MODE
# Chain 7 joins the tiles' pclk chains and takes the APB budget; the others take the line budget.

[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func", "standby"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "standby"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# SCAN ADDED IN THE FLOW

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after placement"

include = ["signoff/guntur_crc.limits.toml", "signoff/guntur_crc.bumps.toml", "signoff/guntur_crc_shared.toml", "signoff/guntur_crc_modes.toml",
           "signoff/guntur_crc_clear.toml"]
design = "designs/guntur_crc_eco.json"
patience = 4

# Release 1.0's routed block with snapshot CLEAR patched in. The RTL and bench are the patched
# copy that make eco-tree writes.
[vars]
tile_views = "build/crc_tile/views"
eco_results = "build/guntur_crc_eco/results/asap7/guntur_crc/base"

[files]
synth = "$eco_results/1_2_yosys.v"
odb = "$eco_results/6_final.odb"
gds = "$eco_results/6_final.gds"

# HARDENED TILE

[[macro]]
name = "crc_tile"
lef = "$tile_views/crc_tile.lef"
gds = "$tile_views/crc_tile.gds"
lib = { slow = "$tile_views/crc_tile_slow.lib", fast = "$tile_views/crc_tile_fast.lib", typical = "$tile_views/crc_tile_typical.lib" }

# FROZEN RELEASE DATABASE

[frozen]
start = "build/guntur_crc/results/asap7/guntur_crc/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_counters*.clear_q$_DFFE_PN_"]
reason = "release 1.0's routed block; the ECO adds CLEAR in free sites beside the counters and reroutes only the nets it touches, and the eight CLEAR flops join the pclk tree as new sinks on the leaf nets of their ports' request flops"

# WHAT THE ECO MAY CHANGE
# Per port: the CLEAR flop, its mux and inverter, a write-data buffer, restart (NOR2, NAND3,
# buffer), keep (AND2x4 and 8 buffers) and 34 low-bit gates, 50 cells, plus an AND2 in front
# of D for each of the 56 counter bits whose D gate takes reset_n_q deeper in: 456 in all. No
# release cell is removed, resized or moved. The nets that gain or lose a pin are routed again,
# and the router moves some of their neighbours to clear its markers.
[[goal]]
figure = "cells_added"
max = 456

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1100

# The pin and bump views that we hand off are generated from the routed database and the
# floorplan, and must equal their committed copies.
[[rebuilt]]
committed = "views/guntur_crc_pins.csv"
built = "build/views/guntur_crc/guntur_crc_pins.csv"

[[rebuilt]]
committed = "views/guntur_crc_bumps.csv"
built = "build/views/guntur_crc/guntur_crc_bumps.csv"

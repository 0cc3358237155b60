include = ["signoff/guntur_crc.limits.toml", "signoff/guntur_crc.bumps.toml", "signoff/guntur_crc_shared.toml"]
design = "designs/guntur_crc_eco.json"
patience = 4

# Release 1.0's routed block with snapshot CLEAR patched in. The RTL and bench are the patched
# copy that make eco-tree writes.
[vars]
tile_views = "build/crc_tile/views"
eco_results = "build/guntur_crc_eco/results/asap7/guntur_crc/base"
eco_odb = "$eco_results/6_final.odb"

[files]
synth = "$eco_results/1_2_yosys.v"
odb = "$eco_results/6_final.odb"
gds = "$eco_results/6_final.gds"

# CLEAR CROSSING

[[crossing]]
scheme = "qualified"
from = ["u_counters*.clear_q"]
reason = "follows the registered write data only while the snapshot request is low and holds while it is high; clk reads it only at the capture edge, after the request has passed its two-flop crc_sync"

# FROZEN RELEASE DATABASE

[frozen]
start = "build/guntur_crc/results/asap7/guntur_crc/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_counters*.clear_q$_DFFE_PN_"]
reason = "release 1.0's routed block; the ECO adds CLEAR in free sites beside the counters and reroutes only the nets it touches, and the eight CLEAR flops join the pclk tree as new sinks on the leaf nets of their ports' request flops"

# SCAN ADDED IN THE FLOW

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after placement"

# REPLAY OF THE REFERENCE MODEL AT THE TILE'S PORTS

[[extra_bench]]
top = "crc_tile_replay_tb"
files = ["tb/crc_tile_replay_tb.sv"]
plusargs = ["+case=traffic", "+case=violations", "+case=power"]

# CONSTANT OUTPUTS AND UNREAD INPUTS OF THE APB PORT

[[allow]]
what = "constant_output"
names = ["prdata[16]", "prdata[17]", "prdata[18]", "prdata[19]", "prdata[20]", "prdata[21]", "prdata[22]", "prdata[23]",
         "prdata[24]", "prdata[25]", "prdata[26]", "prdata[27]", "prdata[28]", "prdata[29]", "prdata[30]", "prdata[31]",
         "pready"]
reason = "every tile register is 16 bits wide and reads zero above bit 15; the tile never inserts wait states"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]",
         "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]",
         "pwdata[30]", "pwdata[31]"]
reason = "registers are word-aligned and 16 bits wide, so the byte offset and the upper half of a write are ignored"

# CLOCK DOMAIN CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.request_q", "u_cfg_sync.ack_q", "u_cfg_sync.copy_valid_q"]
reason = "four-phase request and acknowledge of the configuration copy, each through a two-flop crc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.hold_q"]
reason = "loaded on pclk only at the edge that raises the request, and copied on clk only while the synchronized request is high and not yet acknowledged"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous assertion, released through the two-flop crc_reset_sync on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
reason = "asynchronous assertion, released through the two-flop crc_reset_sync on pclk"

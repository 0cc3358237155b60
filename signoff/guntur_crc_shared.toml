# SCAN ADDED IN THE FLOW

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after placement"

# CLOCK DOMAIN CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["pwr_rx_good"]
reason = "the regulator's power-good is asynchronous to both clocks and enters each through a two-flop crc_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_power_seq.standby_q", "u_power_seq.active_q", "u_power_seq.off_q", "u_power_seq.lost_toggle_q",
        "u_power_seq.reset_n_q"]
reason = "sequencer levels and the power-good toggle, each through a two-flop crc_sync into the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_counters*.request_q", "u_counters*.ack_q", "u_counters*.reset_n_q"]
reason = "four-phase snapshot request and acknowledge, and the clk side's reset state, each through a two-flop crc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_counters*.hold_q"]
reason = "loaded on clk only while the synchronized request is high and not yet acknowledged, and copied on pclk only once the acknowledge has returned and fallen"

[[crossing]]
scheme = "other"
from = ["u_tile*.prdata", "u_tile*.pready"]
reason = "the tiles' APB read data are pclk signals, from the tile's pclk registers through its read multiplexer, and pready is tied high; the tile's view gives them no clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
to = ["u_tile*.rst_n", "u_tile*.presetn"]
reason = "each tile takes the raw resets into its own two-flop crc_reset_sync, which the tile's sign-off judges"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous assertion, released through the two-flop crc_reset_sync on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
reason = "asynchronous assertion, released through the two-flop crc_reset_sync on pclk"

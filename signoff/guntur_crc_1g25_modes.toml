# The 1.25 GHz grade: clk at 0.8 ns in func and standby.

# MODES

[[mode]]
name = "func"
sdc = ["constraints/guntur_crc/func_1g25.sdc"]

[[mode]]
name = "standby"
sdc = ["constraints/guntur_crc/standby_1g25.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/guntur_crc/shift_1g25.sdc"]

# SCAN PORTS OUTSIDE SHIFT MODE
# Chain 7 joins the tiles' pclk chains and takes the APB budget. The others carry nothing at
# speed, and their budget leaves the block the 0.47 ns inside that release 1.2 had: the chain
# ends reach the pins through the sequencer's clamps across the strip.

[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func", "standby"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "standby"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

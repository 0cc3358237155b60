# Release 1.x: clk at 1.0 ns in func and standby.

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

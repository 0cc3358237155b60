# The 1.25 GHz grade: clk at 0.8 ns in func and standby. The tile's budgets follow from the
# block's as at 1.0 GHz (guntur-crc specification, section Port budgets).

# MODES

[[mode]]
name = "func"
sdc = ["constraints/crc_tile/func_1g25.sdc"]

[[mode]]
name = "standby"
sdc = ["constraints/crc_tile/standby_1g25.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crc_tile/shift_1g25.sdc"]

# PORT BUDGETS, DERIVED FROM THE BLOCK'S

[[timing.port]]
name = ["rx_*"]
modes = ["func", "standby"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["pb_*"]
modes = ["func", "standby"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["pt_in_*"]
modes = ["func", "standby"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["pt_out_*"]
modes = ["func", "standby"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata"]
modes = ["func", "standby"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["prdata", "pready", "pslverr"]
modes = ["func", "standby"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["pwr_*"]
modes = ["func", "standby"]
input_ns = [0.0, 0.55]

# Scan ports outside shift mode: chain 3 is on pclk, the others on clk.
[[timing.port]]
name = ["scan_in[3]"]
modes = ["func", "standby"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out[3]"]
modes = ["func", "standby"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "standby"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "standby"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

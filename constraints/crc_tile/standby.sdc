set mode standby
set clk_period 1000
set func_period 1000

# MODE
# Scan is off in standby.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Standby: VDD_RX is off, its clock stopped and its outputs isolated, while the always-on
# logic runs at full speed. The registered pwr_clk_en and pwr_iso are held where they are
# used, at the clock gate's enable and at the clamps' pass input (the inverse of pwr_iso),
# because the flops themselves keep only QN after the scan swap.
set_case_analysis 0 [get_pins u_clock_gate/u_icg/ENA]
set_case_analysis 0 [get_pins u_iso_clamp/*/B]

source constraints/crc_tile/common.sdc

set mode func
set clk_period 1000
set func_period 1000

# MODE
# Scan is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/crc_tile/common.sdc

set mode func
# The 1.25 GHz grade: clk at 0.8 ns outside shift mode.
set clk_period 800
set func_period 800

# MODE
# Scan is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/crc_tile/common.sdc

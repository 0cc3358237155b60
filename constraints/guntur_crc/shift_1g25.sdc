set mode shift
# The 1.25 GHz grade: clk at 0.8 ns outside shift mode.
set clk_period 10000
set func_period 800

# MODE
# Shift mode: scan flops take SI, the reset synchronizers are bypassed and the sequencer
# holds the tiles active.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/guntur_crc/common.sdc

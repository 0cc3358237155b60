set mode standby
# The 1.25 GHz grade: clk at 0.8 ns outside shift mode.
set clk_period 800
set func_period 800

# MODE
# Scan is off in standby.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Standby: VDD_RX is off, isolation is on and the switched clock is stopped, while the
# counters, the fabric, the sequencer and the pass-through run at full speed. The
# sequencer's isolation and clock enable are held where the block uses them, at the tiles'
# pins, since in the flat netlist they leave the sequencer through gates that also take
# test_mode.
set_case_analysis 1 [get_pins u_tile*/pwr_iso]
set_case_analysis 0 [get_pins u_tile*/pwr_clk_en]

source constraints/guntur_crc/common.sdc

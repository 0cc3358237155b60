include $(dir $(lastword $(MAKEFILE_LIST)))gated_config.mk

# THE 1.25 GHZ GRADE
# The block's units come from the grade's patched copy that make grade-tree writes, and clk
# runs at 0.8 ns.
export VERILOG_FILES := $(patsubst $(PROJECT_ROOT)/build/gated/tree/rtl/%,$(PROJECT_ROOT)/build/1g25/tree/rtl/%,$(VERILOG_FILES))
export SDC_FILE = $(PROJECT_ROOT)/constraints/guntur_crc/func_1g25.sdc
export ABC_CLOCK_PERIOD_IN_PS = 800

# CLOCK BALANCE
# The sequencer's registers take a tap of their own and their clock 100 ps early. iso_q drives
# the tiles' pwr_iso pins across up to 370 um of strip and the scan clamps in front of
# scan_out, and at 0.8 ns both missed at global route by up to 66 ps from the tap over tile 5,
# whose delay chain brings its registers to the tiles' latest arrival.
export BLOCK_CLOCK_OWN_TAPS = clk_sequencer u_power_seq/*
export BLOCK_CLOCK_ADVANCE  = clk_tap_west_buffer/A 45 clk_tap_sequencer_*_buffer/A 100 u_tile*/clk 30

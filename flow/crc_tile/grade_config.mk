include $(dir $(lastword $(MAKEFILE_LIST)))gated_config.mk

# THE 1.25 GHZ GRADE
# The tile's units come from the grade's patched copy that make grade-tree writes, and clk runs
# at 0.8 ns.
export VERILOG_FILES := $(patsubst $(TILE_ROOT)/build/gated/tree/rtl/%,$(TILE_ROOT)/build/1g25/tree/rtl/%,$(VERILOG_FILES))
export SDC_FILE      = $(TILE_ROOT)/constraints/crc_tile/func_1g25.sdc
export ABC_CLOCK_PERIOD_IN_PS = 800

# HOLD REPAIR
# Release 1.2's sign-off kept 19.4 ps of hold at FF on the worst pass-through input and 33.0 ps
# on the median one, repaired 15 ps past the margin, while those inputs held 1,410 of the tile's
# 1,807 hold buffers. They are repaired 5 ps past it here.
export TILE_PT_HOLD_MARGIN = 5

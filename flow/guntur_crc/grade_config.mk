include $(dir $(lastword $(MAKEFILE_LIST)))gated_config.mk

# THE 1.25 GHZ GRADE
# The block's units come from the grade's patched copy that make grade-tree writes, and clk
# runs at 0.8 ns.
export VERILOG_FILES := $(patsubst $(PROJECT_ROOT)/build/gated/tree/rtl/%,$(PROJECT_ROOT)/build/1g25/tree/rtl/%,$(VERILOG_FILES))
export SDC_FILE = $(PROJECT_ROOT)/constraints/guntur_crc/func_1g25.sdc
export ABC_CLOCK_PERIOD_IN_PS = 800

# GRID
# Release 1.2's grid with the M8 groups dealt out by current (pdn_1g25.tcl).
export PDN_TCL = $(BLOCK_FLOW_DIR)/pdn_1g25.tcl

# TIMING REPAIR
# Setup is repaired 30 ps past zero, as in the tile. On a trial with release 1.2's tile views
# the global-route repair brought the counters' gate enables to +0.04 ps, and the routing
# that followed the hold buffers left them at -36 ps.
export SETUP_SLACK_MARGIN = 30

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The block's units come from the patched copy of the RTL that make gated-tree writes, and
# the tile is the one laid out from the same copy.
export VERILOG_FILES := $(patsubst $(PROJECT_ROOT)/rtl/%,$(PROJECT_ROOT)/build/gated/tree/rtl/%,$(VERILOG_FILES))

# TIMING REPAIR
# Setup is repaired after the clock tree, and setup and hold again after global routing, on its
# parasitics, in flow/guntur_crc/global_route.tcl. The flow's own repair at that stage is
# skipped, since it may not use the kit's delay cells.
export BLOCK_REPAIR_AT_GRT    = 1
export SKIP_INCREMENTAL_REPAIR = 1

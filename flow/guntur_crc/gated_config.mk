include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The block's units come from the patched copy of the RTL that make gated-tree writes, and
# the tile is the one laid out from the same copy.
export VERILOG_FILES := $(patsubst $(PROJECT_ROOT)/rtl/%,$(PROJECT_ROOT)/build/gated/tree/rtl/%,$(VERILOG_FILES))

# SCAN CHAIN CLAMPS
# Each u_scan_clamp gate is fixed beside the switched tile pin that drives it before global
# placement, and the net from the pin to the gate is dont_touch (clamps.tcl), so that no
# always-on cell stands between a switched tile output and its isolation.
export BLOCK_ISOLATION_CLAMPS = 1
# OpenROAD's pin swapping in repair_timing reconnects a dont_touch net to the gate's other
# input and stops with ODB-0373 (on switched_scan_out[14] at the clock tree stage), so timing
# repair swaps no pins in this flow.
export SKIP_PIN_SWAP = 1

# TIMING REPAIR
# Setup is repaired after the clock tree, and setup and hold again after global routing, on its
# parasitics, in flow/guntur_crc/global_route.tcl. The flow's own repair at that stage is
# skipped, since it may not use the kit's delay cells.
export BLOCK_REPAIR_AT_GRT    = 1
export SKIP_INCREMENTAL_REPAIR = 1

# CLOCK BALANCE
# The trunk is an H-tree along the strip, and the tree is balanced at SS and FF, where the
# delay buffers are about half as slow and the trunk's wires are not. The west edge column
# and the tiles take their clock early. Their inputs from the pins (pt_in_ and rx_) have a
# minimum delay of 0 from the mean arrival and took about 1,480 hold buffers in release 1.0,
# while their setup keeps over 200 ps and 100 ps at SS, and the tiles' outputs keep 50 ps of
# hold at FF.
export BLOCK_BALANCE_FAST  = 1
export BLOCK_BALANCED_TRUNK = 1
export BLOCK_CLOCK_ADVANCE = clk_tap_west_buffer/A 45 u_tile*/clk 30

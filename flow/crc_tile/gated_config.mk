include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The tile's units come from the patched copy of the RTL that make gated-tree writes.
export VERILOG_FILES := $(patsubst $(TILE_ROOT)/rtl/%,$(TILE_ROOT)/build/gated/tree/rtl/%,$(VERILOG_FILES))

# The released outline, although the gated tile has fewer cells.
export TILE_OUTLINE = 81.486 81.540

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The block's units come from the patched copy of the RTL. Every other setting is the release's,
# so that synthesis names the registers as it did there.
export VERILOG_FILES := $(patsubst $(PROJECT_ROOT)/rtl/%,$(PROJECT_ROOT)/build/eco/tree/rtl/%,$(VERILOG_FILES))

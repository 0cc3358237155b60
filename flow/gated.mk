# RELEASE 1.2
# Release 1.1's RTL with the registers that hold their value clocked through gates, laid out
# again at both levels, each level in a folder of its own.
GATED_TREE    = build/gated/tree
GATED_PATCHES = $(ECO_PATCHES) eco/clock_gating_rtl.patch $(wildcard eco/clock_gating_tb.patch)
GATED_STAMPS  = build/gated/stamps

.PHONY: gated-tree

$(eval $(call content_stamp,$(GATED_STAMPS)/tree,$(GATED_PATCHES) $(wildcard rtl/*.sv tb/*.sv)))

gated-tree: $(GATED_TREE)/applied

$(GATED_TREE)/applied: $(GATED_STAMPS)/tree
	$(call patched_copy,$(GATED_TREE),$(GATED_PATCHES))

# Each level's flow runs in a make of its own, with its folders, design file and configuration.
GATED_TILE_WORK  = $(CURDIR)/build/crc_tile_gated
GATED_TILE_VIEWS = $(GATED_TILE_WORK)/views
GATED_BLOCK_WORK = $(CURDIR)/build/guntur_crc_gated

GATED_TILE_VARS  = TILE_WORK=$(GATED_TILE_WORK) TILE_VIEWS=$(GATED_TILE_VIEWS) \
	TILE_CONFIG=$(CURDIR)/flow/crc_tile/gated_config.mk TILE_EXTRA_CONFIG=flow/crc_tile/gated_config.mk \
	TILE_DESIGN=designs/crc_tile_gated.json TILE_RTL_SOURCE=designs/crc_tile.json
GATED_BLOCK_VARS = $(GATED_TILE_VARS) BLOCK_WORK=$(GATED_BLOCK_WORK) \
	BLOCK_CONFIG=$(CURDIR)/flow/guntur_crc/gated_config.mk BLOCK_EXTRA_CONFIG=flow/guntur_crc/gated_config.mk \
	BLOCK_DESIGN=designs/guntur_crc_gated.json BLOCK_RTL_SOURCE="designs/guntur_crc.json designs/crc_tile.json" \
	BLOCK_SWAP_ECO=flow/guntur_crc/eco_swap.tcl

GATED_TILE_STAGES  = synth floorplan place groute route final views report early-views
GATED_BLOCK_STAGES = synth floorplan place groute route final check

.PHONY: $(addprefix gated-tile-,$(GATED_TILE_STAGES)) $(addprefix gated-block-,$(GATED_BLOCK_STAGES))

$(addprefix gated-tile-,$(GATED_TILE_STAGES)): gated-tile-%: $(GATED_TREE)/applied
	$(MAKE) tile-$* $(GATED_TILE_VARS)

$(addprefix gated-block-,$(GATED_BLOCK_STAGES)): gated-block-%: $(GATED_TREE)/applied
	$(MAKE) block-$* $(GATED_BLOCK_VARS)

# VIEWS, SIMULATIONS, FLAT TIMING AND TARGETS OF THE GATED LAYOUT
GATED_HANDOFF_VARS = $(GATED_BLOCK_VARS) HANDOFF_RESULTS=$(GATED_BLOCK_WORK)/results/asap7/guntur_crc/base \
	FLAT_TILE_DIR=build/signoff/crc_tile_gated FLAT_BLOCK_DIR=build/signoff/guntur_crc_gated \
	TILE_REPORT=build/signoff/crc_tile_gated/report.json BLOCK_REPORT=build/signoff/guntur_crc_gated/report.json \
	TILE_SIGNOFF=signoff/crc_tile_gated.toml BLOCK_SIGNOFF=signoff/guntur_crc_gated.toml \
	POWER_TILE_RESULTS=$(GATED_TILE_WORK)/results/asap7/crc_tile/base \
	POWER_BLOCK_RESULTS=$(GATED_BLOCK_WORK)/results/asap7/guntur_crc/base \
	POWER_TILE_SIGNOFF=build/signoff/crc_tile_gated POWER_BLOCK_SIGNOFF=build/signoff/guntur_crc_gated \
	POWER_TILE_LIBERTY=$(GATED_TILE_VIEWS)/crc_tile_typical.lib POWER_OUT=build/power/release-1.2

GATED_OWN = views scan-shift fourstate-final flat-timing targets power-table early floorplan-check \
	boundary-paths isolation-check isolation-check-selftest

.PHONY: $(addprefix gated-,$(GATED_OWN))

$(addprefix gated-,$(GATED_OWN)): gated-%: $(GATED_TREE)/applied
	$(MAKE) $* $(if $(filter views,$*),views-check) $(GATED_HANDOFF_VARS)

# The tile's pin view, which the tile's sign-off holds to the committed one
.PHONY: gated-tile-pins

gated-tile-pins: $(GATED_TREE)/applied
	$(MAKE) $(TILE_VIEW_DIR)/crc_tile_pins.csv $(GATED_HANDOFF_VARS)

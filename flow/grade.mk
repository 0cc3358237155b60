# SPEED GRADE 1.25 GHZ (RELEASE 1.3)
# Release 1.2's function, pins, outlines and bump pattern with clk at 0.8 ns in func and
# standby, laid out again at both levels, each level in a folder of its own. The RTL is
# release 1.2's patched copy with the grade's timing changes on top.
GRADE_TREE        = build/1g25/tree
GRADE_RTL_PATCHES =
GRADE_PATCHES     = $(GATED_PATCHES) $(GRADE_RTL_PATCHES) eco/speed_grade_tb.patch
GRADE_STAMPS      = build/1g25/stamps

.PHONY: grade-tree

$(eval $(call content_stamp,$(GRADE_STAMPS)/tree,$(GRADE_PATCHES) $(wildcard rtl/*.sv tb/*.sv)))

grade-tree: $(GRADE_TREE)/applied

$(GRADE_TREE)/applied: $(GRADE_STAMPS)/tree
	$(call patched_copy,$(GRADE_TREE),$(GRADE_PATCHES))

GRADE_TILE_WORK  = $(CURDIR)/build/crc_tile_1g25
GRADE_TILE_VIEWS = $(GRADE_TILE_WORK)/views
GRADE_BLOCK_WORK = $(CURDIR)/build/guntur_crc_1g25

GRADE_TILE_VARS  = TILE_WORK=$(GRADE_TILE_WORK) TILE_VIEWS=$(GRADE_TILE_VIEWS) \
	TILE_CONFIG=$(CURDIR)/flow/crc_tile/grade_config.mk \
	TILE_EXTRA_CONFIG="flow/crc_tile/gated_config.mk flow/crc_tile/grade_config.mk" \
	TILE_DESIGN=designs/crc_tile_1g25.json TILE_RTL_SOURCE=designs/crc_tile.json \
	TILE_FUNC_SDC=constraints/crc_tile/func_1g25.sdc TILE_ECO=flow/crc_tile/eco_grade.tcl
GRADE_BLOCK_VARS = $(GRADE_TILE_VARS) BLOCK_WORK=$(GRADE_BLOCK_WORK) \
	BLOCK_CONFIG=$(CURDIR)/flow/guntur_crc/grade_config.mk \
	BLOCK_EXTRA_CONFIG="flow/guntur_crc/gated_config.mk flow/guntur_crc/grade_config.mk" \
	BLOCK_DESIGN=designs/guntur_crc_1g25.json BLOCK_RTL_SOURCE="designs/guntur_crc.json designs/crc_tile.json" \
	BLOCK_FP_EXTRA=flow/guntur_crc/pdn_1g25.tcl BLOCK_HOLD_ECO=flow/guntur_crc/eco_hold.tcl \
	BLOCK_HOLD_SDC="$(GRADE_BLOCK_MODES)" BLOCK_HOLD_CLOCKS=flow/guntur_crc/eco_clocks_1g25.tcl

# The block's hold ECO times these modes as sign-off does (flow/guntur_crc/eco_hold.tcl).
GRADE_BLOCK_MODES = $(addprefix constraints/guntur_crc/,func_1g25.sdc standby_1g25.sdc shift_1g25.sdc)

GRADE_TILE_STAGES  = synth floorplan place groute route final views report early-views
GRADE_BLOCK_STAGES = synth floorplan place groute route final check

.PHONY: $(addprefix grade-tile-,$(GRADE_TILE_STAGES)) $(addprefix grade-block-,$(GRADE_BLOCK_STAGES))

$(addprefix grade-tile-,$(GRADE_TILE_STAGES)): grade-tile-%: $(GRADE_TREE)/applied
	$(MAKE) tile-$* $(GRADE_TILE_VARS)

$(addprefix grade-block-,$(GRADE_BLOCK_STAGES)): grade-block-%: $(GRADE_TREE)/applied
	$(MAKE) block-$* $(GRADE_BLOCK_VARS)

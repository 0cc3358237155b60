BLOCK_WORK     ?= $(CURDIR)/build/guntur_crc
BLOCK_CONFIG   ?= $(CURDIR)/flow/guntur_crc/config.mk
BLOCK_THREADS  ?= 8
BLOCK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
BLOCK_RESULTS   = $(BLOCK_WORK)/results/asap7/guntur_crc/base

# Synthesis maps to RVT and LVT only. The tile is a black box read from its Liberty view.
BLOCK_SYNTH_DONT_USE := $(BLOCK_DONT_USE) *_ASAP7_75t_SL

# ORFS runs from the repository root, so the SDC files find each other by relative path.
BLOCK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(BLOCK_CONFIG) WORK_HOME=$(BLOCK_WORK) NUM_CORES=$(BLOCK_THREADS) \
	DONT_USE_CELLS='$(BLOCK_DONT_USE)'

BLOCK_DESIGN       ?= designs/guntur_crc.json
BLOCK_RTL_SOURCE   ?= $(BLOCK_DESIGN)
BLOCK_EXTRA_CONFIG ?=

BLOCK_RTL   = $(BLOCK_RTL_SOURCE) $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(BLOCK_DESIGN))
BLOCK_SDC   = $(wildcard constraints/guntur_crc/*.sdc)
BLOCK_TILE  = $(addprefix $(TILE_VIEWS)/crc_tile,.lef _slow.lib _fast.lib)
# A configuration's own grid file (PDN_TCL) joins the floorplan's inputs in BLOCK_FP_EXTRA.
BLOCK_FP_EXTRA ?=
BLOCK_FP    = $(addprefix flow/guntur_crc/,floorplan.tcl pdn.tcl bumps.tcl) $(BLOCK_FP_EXTRA)
BLOCK_PL    = $(addprefix flow/guntur_crc/,place.tcl clamps.tcl scan_stitch.tcl) flow/lib/scan_stitch.tcl flow/lib/scan.tcl \
	upf/crc_tile.upf $(TILE_VIEWS)/scan_chains.csv
BLOCK_CTS   = $(addprefix flow/guntur_crc/,clock.tcl cts.tcl clock_tree.tcl global_route.tcl)

.PHONY: block-synth block-floorplan block-place block-groute block-route block-final block-check

block-synth: $(BLOCK_RESULTS)/1_synth.odb
block-floorplan: $(BLOCK_RESULTS)/2_floorplan.odb
block-place: $(BLOCK_RESULTS)/3_place.odb
block-groute: $(BLOCK_RESULTS)/5_1_grt.odb
block-route: $(BLOCK_RESULTS)/5_2_route.odb
block-final: $(BLOCK_RESULTS)/6_final.gds

# ECO SCRIPT
# The scripted stage on the routed database, in two sessions: one chooses the changes on
# extracted wires, the other applies them to the router's database.
BLOCK_ECO ?= flow/guntur_crc/eco_slew.tcl

# A later layout's own cell swaps on the router's database, after the first (empty: none)
BLOCK_SWAP_ECO ?=

# A layout's hold ECO after them (empty: none): the wires extracted once, each mode's SDC in
# BLOCK_HOLD_SDC timed at the slow and the fast corner in a session of its own, then the delay
# cells placed and routed on the router's database.
# BLOCK_HOLD_CLOCKS may name the layout's clock moves, for endpoints whose setup leaves no
# room for a delay cell.
BLOCK_HOLD_ECO    ?=
BLOCK_HOLD_SDC    ?=
BLOCK_HOLD_CLOCKS ?=
block_hold_eco = $(BLOCK_ORFS) run RUN_SCRIPT=$(CURDIR)/$(BLOCK_HOLD_ECO) ECO_HOLD_SDC="$(addprefix $(CURDIR)/,$(BLOCK_HOLD_SDC))" \
	ECO_CLOCK_MOVES=$(if $(BLOCK_HOLD_CLOCKS),$(CURDIR)/$(BLOCK_HOLD_CLOCKS))

BLOCK_STAMPS = $(BLOCK_WORK)/stamps
$(eval $(call content_stamp,$(BLOCK_STAMPS)/synth,$(BLOCK_RTL) $(BLOCK_SDC) $(BLOCK_TILE) flow/guntur_crc/config.mk $(BLOCK_EXTRA_CONFIG)))
$(eval $(call content_stamp,$(BLOCK_STAMPS)/floorplan,$(BLOCK_FP)))
$(eval $(call content_stamp,$(BLOCK_STAMPS)/place,$(BLOCK_PL)))
$(eval $(call content_stamp,$(BLOCK_STAMPS)/cts,$(BLOCK_CTS)))
$(eval $(call content_stamp,$(BLOCK_STAMPS)/final,flow/guntur_crc/final_report.tcl $(BLOCK_ECO) $(BLOCK_SWAP_ECO) \
	$(BLOCK_HOLD_ECO) $(if $(BLOCK_HOLD_ECO),flow/lib/parasitics.tcl $(BLOCK_HOLD_SDC) $(BLOCK_HOLD_CLOCKS)) $(TILE_VIEWS)/crc_tile.gds))

# The tile's views are built first where the tile flow makes them.
$(BLOCK_STAMPS)/synth: $(BLOCK_TILE)
$(BLOCK_STAMPS)/place: $(TILE_VIEWS)/scan_chains.csv
$(BLOCK_STAMPS)/final: $(TILE_VIEWS)/crc_tile.gds

$(BLOCK_RESULTS)/1_synth.odb: $(BLOCK_STAMPS)/synth
	$(BLOCK_ORFS) clean_synth
	$(BLOCK_ORFS) DONT_USE_CELLS='$(BLOCK_SYNTH_DONT_USE)' synth

# Sign-off reads the bump sources from the committed copy, which must equal the floorplan's.
$(BLOCK_RESULTS)/2_floorplan.odb: $(BLOCK_RESULTS)/1_synth.odb $(BLOCK_STAMPS)/floorplan
	$(BLOCK_ORFS) do-floorplan
	cmp $(BLOCK_WORK)/signoff/guntur_crc.bumps.toml signoff/guntur_crc.bumps.toml || \
	  { echo "signoff/guntur_crc.bumps.toml differs from the floorplan's bump sources"; exit 1; }

$(BLOCK_RESULTS)/3_place.odb: $(BLOCK_RESULTS)/2_floorplan.odb $(BLOCK_STAMPS)/place
	$(BLOCK_ORFS) do-place

$(BLOCK_RESULTS)/5_1_grt.odb: $(BLOCK_RESULTS)/3_place.odb $(BLOCK_STAMPS)/cts
	$(BLOCK_ORFS) do-cts do-5_1_grt

$(BLOCK_RESULTS)/5_2_route.odb: $(BLOCK_RESULTS)/5_1_grt.odb
	rm -f $(BLOCK_RESULTS)/5_2_route_router.odb
	$(BLOCK_ORFS) do-5_2_route
	cp $@ $(BLOCK_RESULTS)/5_2_route_router.odb

# The ECO stage mends the last misses on the routed database, from the router's own copy.
$(BLOCK_RESULTS)/6_final.gds: $(BLOCK_RESULTS)/5_2_route.odb $(BLOCK_STAMPS)/final
	$(if $(BLOCK_ECO),cp $(BLOCK_RESULTS)/5_2_route_router.odb $(BLOCK_RESULTS)/5_2_route.odb)
	$(if $(BLOCK_ECO),$(BLOCK_ORFS) run RUN_SCRIPT=$(CURDIR)/$(BLOCK_ECO) RUN_LOG_NAME_STEM=5_2_eco ECO_STEP=analyse)
	$(if $(BLOCK_ECO),$(BLOCK_ORFS) run RUN_SCRIPT=$(CURDIR)/$(BLOCK_ECO) RUN_LOG_NAME_STEM=5_2_eco_apply ECO_STEP=apply)
	$(if $(BLOCK_SWAP_ECO),$(BLOCK_ORFS) run RUN_SCRIPT=$(CURDIR)/$(BLOCK_SWAP_ECO) RUN_LOG_NAME_STEM=5_2_eco_swap)
	$(if $(BLOCK_HOLD_ECO),$(block_hold_eco) RUN_LOG_NAME_STEM=5_2_eco_hold_extract ECO_STEP=extract)
	$(foreach sdc,$(if $(BLOCK_HOLD_ECO),$(BLOCK_HOLD_SDC)),$(foreach corner,slow fast,$(block_hold_eco) \
	    RUN_LOG_NAME_STEM=5_2_eco_hold_$(basename $(notdir $(sdc)))_$(corner) ECO_STEP=time ECO_SDC=$(CURDIR)/$(sdc) \
	    ECO_CORNER=$(corner) &&)) true
	$(if $(BLOCK_HOLD_ECO),$(block_hold_eco) RUN_LOG_NAME_STEM=5_2_eco_hold_apply ECO_STEP=apply)
	$(BLOCK_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

block-check:
	openroad -python -exit scripts/check_block_floorplan.py $(BLOCK_RESULTS)/3_place.odb

TILE_WORK     ?= $(CURDIR)/build/crc_tile
TILE_CONFIG   ?= $(CURDIR)/flow/crc_tile/config.mk
TILE_THREADS  ?= 4
# The signed-off layout was built on 6 threads from the clock tree on; the router's result
# depends on the count.
TILE_ROUTE_THREADS ?= 6
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TILE_RESULTS   = $(TILE_WORK)/results/asap7/crc_tile/base
TILE_VIEWS    ?= $(TILE_WORK)/views

# ECO on the routed database, once sign-off has found what is left (empty: none)
TILE_ECO ?=

# Synthesis maps to RVT and LVT only, which leaves SLVT to timing repair and keeps its share low.
TILE_SYNTH_DONT_USE := $(TILE_DONT_USE) *_ASAP7_75t_SL

# ORFS runs from the repository root, so the SDC files find each other by relative path.
TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK) NUM_CORES=$(TILE_THREADS) \
	DONT_USE_CELLS='$(TILE_DONT_USE)'

# A later release builds in its own folder from its own design file and flow configuration.
# Its synthesis depends on the design file that the configuration reads the sources from, and
# not on the bench's runs.
TILE_DESIGN       ?= designs/crc_tile.json
TILE_RTL_SOURCE   ?= $(TILE_DESIGN)
TILE_EXTRA_CONFIG ?=

TILE_RTL  = $(TILE_RTL_SOURCE) $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(TILE_DESIGN))
TILE_SDC  = $(wildcard constraints/crc_tile/*.sdc)
TILE_LIBS = $(addprefix flow/lib/,pins.tcl regions.tcl scan.tcl)
TILE_FP   = $(addprefix flow/crc_tile/,core_size.tcl floorplan.tcl scan_swap.tcl pdn.tcl pdn_join.tcl)
TILE_PL   = flow/crc_tile/place.tcl flow/crc_tile/scan_stitch.tcl flow/lib/scan_stitch.tcl

.PHONY: tile-synth tile-floorplan tile-place tile-groute tile-route tile-final tile-views \
	tile-synth-counts tile-check tile-report

tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place: $(TILE_RESULTS)/3_place.odb
tile-groute: $(TILE_RESULTS)/5_1_grt.odb
tile-route: $(TILE_RESULTS)/5_2_route.odb
tile-final: $(TILE_RESULTS)/6_final.gds
tile-views: $(addprefix $(TILE_VIEWS)/crc_tile,.lef .v .gds .spef _slow.lib _fast.lib _typical.lib) \
	$(TILE_VIEWS)/scan_chains.csv

# Each stage starts again when the content of its own files changes, or an earlier stage ran.
TILE_STAMPS = $(TILE_WORK)/stamps
$(eval $(call content_stamp,$(TILE_STAMPS)/synth,$(TILE_RTL) $(TILE_SDC) flow/crc_tile/config.mk $(TILE_EXTRA_CONFIG)))
$(eval $(call content_stamp,$(TILE_STAMPS)/floorplan,$(TILE_FP) $(TILE_LIBS)))
$(eval $(call content_stamp,$(TILE_STAMPS)/place,$(TILE_PL)))
$(eval $(call content_stamp,$(TILE_STAMPS)/cts,flow/crc_tile/clock.tcl flow/crc_tile/cts.tcl))
$(eval $(call content_stamp,$(TILE_STAMPS)/final,flow/crc_tile/fill.tcl $(TILE_ECO)))
$(eval $(call content_stamp,$(TILE_STAMPS)/views,flow/crc_tile/views.tcl))

$(TILE_RESULTS)/1_synth.odb: $(TILE_STAMPS)/synth
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_SYNTH_DONT_USE)' synth

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(TILE_STAMPS)/floorplan
	$(TILE_ORFS) do-floorplan

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/2_floorplan.odb $(TILE_STAMPS)/place
	$(TILE_ORFS) do-place

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/3_place.odb $(TILE_STAMPS)/cts
	$(TILE_ORFS) NUM_CORES=$(TILE_ROUTE_THREADS) do-cts do-5_1_grt

# The router's own result is kept apart, so that the ECO always starts from it.
$(TILE_RESULTS)/5_2_route.odb: $(TILE_RESULTS)/5_1_grt.odb
	rm -f $(TILE_RESULTS)/5_2_route_router.odb
	$(TILE_ORFS) NUM_CORES=$(TILE_ROUTE_THREADS) do-5_2_route
	cp $@ $(TILE_RESULTS)/5_2_route_router.odb

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/5_2_route.odb $(TILE_STAMPS)/final
	$(if $(TILE_ECO),cp $(TILE_RESULTS)/5_2_route_router.odb $(TILE_RESULTS)/5_2_route.odb)
	$(if $(TILE_ECO),$(TILE_ORFS) NUM_CORES=$(TILE_ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/$(TILE_ECO) RUN_LOG_NAME_STEM=5_2_eco)
	$(TILE_ORFS) NUM_CORES=$(TILE_ROUTE_THREADS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# VIEWS
# Each corner's Liberty is written in a session that holds only that corner, from the
# functional SDC without its driving cells.
$(TILE_VIEWS)/crc_tile_%.lib: $(TILE_RESULTS)/6_final.gds $(TILE_STAMPS)/views
	mkdir -p $(TILE_VIEWS)
	$(TILE_ORFS) CORNERS=$* run RUN_SCRIPT=$(CURDIR)/flow/crc_tile/views.tcl \
	  RUN_LOG_NAME_STEM=views_$* TILE_VIEWS=$(TILE_VIEWS) TILE_VIEW_CORNER=$*

$(TILE_VIEWS)/crc_tile.lef: $(TILE_VIEWS)/crc_tile_typical.lib
$(TILE_VIEWS)/crc_tile.v $(TILE_VIEWS)/crc_tile.gds $(TILE_VIEWS)/crc_tile.spef: $(TILE_VIEWS)/crc_tile.%: $(TILE_RESULTS)/6_final.gds
	mkdir -p $(TILE_VIEWS)
	cp $(TILE_RESULTS)/6_final.$* $@

# The block joins the tile's chains by kind from this table.
$(TILE_VIEWS)/scan_chains.csv: $(TILE_RESULTS)/6_final.gds
	mkdir -p $(TILE_VIEWS)
	cp $(TILE_RESULTS)/scan_chains.csv $@

tile-check: $(TILE_RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py $<

# Slack, worst paths, SLVT share and region utilization of a stage (TILE_STAGE=3_place and so on).
TILE_STAGE ?= 5_1_grt
tile-report: $(TILE_RESULTS)/$(TILE_STAGE).odb
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/crc_tile/report.tcl RUN_LOG_NAME_STEM=report_$(TILE_STAGE) TILE_STAGE=$(TILE_STAGE)

# SEGMENT WIDTH
# Each width is synthesized in its own flow variant, and the cell count of the whole tile
# is read from Yosys's hierarchy summary.
TILE_WIDTHS = 1 2 4

tile-synth-counts:
	for width in $(TILE_WIDTHS); do \
	  $(TILE_ORFS) DONT_USE_CELLS='$(TILE_SYNTH_DONT_USE)' FLOW_VARIANT=seg$$width SEGMENT_BYTES=$$width clean_synth; \
	  $(TILE_ORFS) DONT_USE_CELLS='$(TILE_SYNTH_DONT_USE)' FLOW_VARIANT=seg$$width SEGMENT_BYTES=$$width \
	    $(TILE_WORK)/results/asap7/crc_tile/seg$$width/1_2_yosys.v & \
	done; wait
	{ echo "segment_bytes,cells,area_um2,slvt_pct,method"; \
	  for width in $(TILE_WIDTHS); do \
	    sed -n '/design hierarchy/,$$p' $(TILE_WORK)/reports/asap7/crc_tile/seg$$width/synth_stat.txt \
	    | awk -v width=$$width '$$3 == "crc_tile" && !cells { cells = $$1; area = $$2 } \
	        /_ASAP7_75t_/ { all += $$1; if ($$NF ~ /_SL$$/) slvt += $$1 } \
	        END { printf "%d,%d,%.0f,%.1f,", width, cells, area, 100 * slvt / all }'; \
	    echo "Yosys stat of crc_tile with submodules after ORFS synthesis: SYNTH_HIERARCHICAL 1; SS Liberty; RVT and LVT; SEGMENT_BYTES set by chparam"; \
	  done; } > runs/synth_counts.csv

# EARLY VIEWS
# Views from the placed tile let the block be synthesized and checked in CI, where the tile
# is not routed.
TILE_EARLY_VIEWS = $(TILE_WORK)/early_views
TILE_FUNC_SDC   ?= constraints/crc_tile/func.sdc

tile-early-views: $(addprefix $(TILE_EARLY_VIEWS)/crc_tile,.lef _slow.lib _fast.lib)

$(eval $(call content_stamp,$(TILE_STAMPS)/early_views,flow/crc_tile/early_views.tcl $(TILE_FUNC_SDC)))

$(TILE_EARLY_VIEWS)/crc_tile_%.lib: $(TILE_RESULTS)/3_place.odb $(TILE_STAMPS)/early_views
	TILE_VIEW_CORNER=$* TILE_VIEWS=$(TILE_EARLY_VIEWS) TILE_PLACED_ODB=$< TILE_FUNC_SDC=$(TILE_FUNC_SDC) \
	  openroad -exit -no_init flow/crc_tile/early_views.tcl > $(TILE_WORK)/early_views_$*.log 2>&1

$(TILE_EARLY_VIEWS)/crc_tile.lef: $(TILE_EARLY_VIEWS)/crc_tile_typical.lib

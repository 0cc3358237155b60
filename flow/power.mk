# POWER BY GROUP, UNIT, RAIL AND MODE
# POWER_BUILD names the build folder of the release to measure. The peak window is short because
# Icarus runs the eight tile netlists at full traffic at about 20 ns of simulated time a minute.
# POWER_REUSE=1 computes the tables again from the VCDs of the last run.

.PHONY: power-table power-table-selftest

POWER_BUILD          ?= build
POWER_TILE_RESULTS   ?= $(POWER_BUILD)/crc_tile/results/asap7/crc_tile/base
POWER_BLOCK_RESULTS  ?= $(POWER_BUILD)/guntur_crc_eco/results/asap7/guntur_crc/base
POWER_TILE_SIGNOFF   ?= $(POWER_BUILD)/signoff/crc_tile
POWER_BLOCK_SIGNOFF  ?= $(POWER_BUILD)/signoff/guntur_crc_eco
POWER_TILE_LIBERTY   ?= $(POWER_BUILD)/crc_tile/views/crc_tile_typical.lib
POWER_TILE_SPEF      ?= $(POWER_TILE_SIGNOFF)/parasitics/TT.spef
POWER_BLOCK_SPEF     ?= $(POWER_BLOCK_SIGNOFF)/parasitics/TT.spef
POWER_OUT            ?= build/power
POWER_MODES          ?= peak idle standby
POWER_MODE_TILES     ?= u_tile0
POWER_WINDOW_NS      ?= 2000
POWER_PEAK_WINDOW_NS ?= 250
POWER_REUSE          ?= 0
POWER_SETTLE         ?= 200
POWER_MAX_UNANNOTATED ?= 5
POWER_THREADS        ?= 4
POWER_TIMEOUT        ?= 3600

# Typical corner of every Vt that the tile places, as in sign-off's power runs
POWER_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_LIBS    = $(foreach vt,RVT LVT SLVT,$(wildcard $(POWER_LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))

POWER_ARGS = --tile-report $(POWER_TILE_SIGNOFF)/report.json --block-report $(POWER_BLOCK_SIGNOFF)/report.json \
	--tile-instances $(POWER_TILE_SIGNOFF)/power/instances.tsv \
	--block-instances $(POWER_BLOCK_SIGNOFF)/power/instances.tsv \
	--tile-odb $(POWER_TILE_RESULTS)/6_final.odb --block-odb $(POWER_BLOCK_RESULTS)/6_final.odb \
	--tile-netlist $(POWER_TILE_RESULTS)/6_final.v --block-netlist $(POWER_BLOCK_RESULTS)/6_final.v \
	--tile-sdc $(POWER_TILE_RESULTS)/6_final.sdc --block-sdc $(POWER_BLOCK_RESULTS)/6_final.sdc \
	--tile-spef $(POWER_TILE_SPEF) --block-spef $(POWER_BLOCK_SPEF) --tile-liberty $(POWER_TILE_LIBERTY) \
	--libraries "$(POWER_LIBS)" --modes "$(POWER_MODES)" --mode-tiles "$(POWER_MODE_TILES)" \
	--window-ns $(POWER_WINDOW_NS) --peak-window-ns $(POWER_PEAK_WINDOW_NS) --settle-cycles $(POWER_SETTLE) --max-unannotated $(POWER_MAX_UNANNOTATED) \
	--threads $(POWER_THREADS) --timeout $(POWER_TIMEOUT)

power-table:
	mkdir -p $(POWER_OUT)
	$(PYTHON) scripts/power_table.py $(POWER_ARGS) --out $(POWER_OUT) $(if $(filter 1,$(POWER_REUSE)),--reuse-simulations)

# Bad copies of the inputs, each of which must make the script fail
power-table-selftest:
	mkdir -p $(POWER_OUT)/selftest
	$(PYTHON) tests/power/power_table_selftest.py $(POWER_ARGS) --out $(POWER_OUT)/selftest

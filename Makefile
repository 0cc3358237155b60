# guntur-crc: model, bench, flow and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
LEVELS := crc_tile guntur_crc

.PHONY: all ci model-test func-signoff early floorplan-check targets signoff views clean

all: signoff

include flow/stamps.mk
include flow/crc_tile/crc_tile.mk
include flow/guntur_crc/guntur_crc.mk
include flow/fourstate.mk

TILE_PLACED_ODB = $(TILE_RESULTS)/3_place.odb
BLOCK_SYNTH_V   = $(BLOCK_RESULTS)/1_2_yosys.v

# MODEL

model-test:
	$(PYTHON) -m pytest -q model/tests

# FUNCTION SIGN-OFF (RTL ONLY)

FUNC_CHECKS ?= lock,design,bench,mutants,coverage

func-signoff:
	for level in $(LEVELS); do \
	    $(SIGNOFF) run signoff/$$level.toml --only $(FUNC_CHECKS) || exit 1; \
	done

# EARLY CONSTRAINT CHECKS

# The block is synthesized against the placed tile's views, since CI does not route the tile.
early: tile-place tile-early-views
	$(SIGNOFF) run signoff/crc_tile.toml --early $(TILE_PLACED_ODB)
	$(MAKE) block-synth TILE_VIEWS=$(TILE_EARLY_VIEWS) BLOCK_TILE=
	$(SIGNOFF) run signoff/guntur_crc.toml --early $(BLOCK_SYNTH_V)

floorplan-check: tile-place
	$(PYTHON) scripts/check_floorplan.py $(TILE_PLACED_ODB)

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
# Run after both levels' sign-off, whose reports give the IR figures.

TILE_FINAL_ODB  = $(TILE_RESULTS)/6_final.odb
BLOCK_FINAL_ODB = $(BLOCK_RESULTS)/6_final.odb
SIGNOFF_REPORTS ?= build/signoff

targets:
	$(PYTHON) scripts/check_targets.py $(TILE_FINAL_ODB) $(TILE_PLACED_ODB) $(BLOCK_FINAL_ODB) \
	    $(SIGNOFF_REPORTS)/crc_tile/report.json $(SIGNOFF_REPORTS)/guntur_crc/report.json

# FLAT TIMING ACROSS THE HIERARCHY
# Reads each level's sign-off netlist and parasitics (% stands for the corner). With
# FLAT_NO_BLOCK_SPEF=1 the block's own nets go without parasitics, for a trial on a netlist
# that has no layout yet.

.PHONY: flat-timing flat-timing-tile

FLAT_TILE_DIR        ?= build/signoff/crc_tile
FLAT_BLOCK_DIR       ?= build/signoff/guntur_crc
FLAT_TILE_NETLIST    ?= $(FLAT_TILE_DIR)/layout/final.v
FLAT_TILE_SPEF       ?= $(FLAT_TILE_DIR)/parasitics/%.spef
FLAT_BLOCK_NETLIST   ?= $(FLAT_BLOCK_DIR)/layout/final.v
FLAT_BLOCK_SPEF      ?= $(FLAT_BLOCK_DIR)/parasitics/%.spef
FLAT_NO_BLOCK_SPEF   ?= 0
FLAT_MODES           ?= func standby shift
FLAT_MAX_UNANNOTATED ?= 10
FLAT_THREADS         ?= 4
FLAT_OUT             ?= build/flat_timing

# The tile's flow places every Vt that either level uses, so its Liberty lists serve both.
# Plain make, not $(MAKE), so that make -n does not start the run.
flat_kit_libs = $$(make --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TILE_CONFIG) \
	WORK_HOME=$(TILE_WORK) print-$(1)_NLDM_LIB_FILES | sed -n 's/^$(1)_NLDM_LIB_FILES: //p')
FLAT_ARGS = --modes $(FLAT_MODES) --max-unannotated $(FLAT_MAX_UNANNOTATED) --threads $(FLAT_THREADS) \
	--slow-libs "$(call flat_kit_libs,WC)" --fast-libs "$(call flat_kit_libs,BC)"

flat-timing:
	$(PYTHON) scripts/flat_timing.py $(FLAT_ARGS) --top guntur_crc --out $(FLAT_OUT)/guntur_crc \
	    --netlists $(FLAT_TILE_NETLIST) $(FLAT_BLOCK_NETLIST) \
	    $(if $(filter 1,$(FLAT_NO_BLOCK_SPEF)),,--spef $(FLAT_BLOCK_SPEF)) \
	    --instances $(addprefix u_tile,0 1 2 3 4 5 6 7) --instance-spef $(FLAT_TILE_SPEF)

# The tile alone, to compare with its own sign-off
flat-timing-tile:
	$(PYTHON) scripts/flat_timing.py $(FLAT_ARGS) --top crc_tile --out $(FLAT_OUT)/crc_tile \
	    --netlists $(FLAT_TILE_NETLIST) --spef $(FLAT_TILE_SPEF)

# SCAN SHIFT AND FOUR-STATE SIMULATIONS OF THE FINAL NETLISTS

.PHONY: scan-shift fourstate-final

scan-shift: $(TILE_VIEWS)/crc_tile.v $(TILE_VIEWS)/scan_chains.csv $(BLOCK_RESULTS)/6_final.gds
	$(PYTHON) scripts/scan_shift_sim.py $(TILE_VIEWS)/crc_tile.v --top crc_tile \
	    --chains $(TILE_VIEWS)/scan_chains.csv --work build/scan/crc_tile_final
	$(PYTHON) scripts/scan_shift_sim.py $(BLOCK_RESULTS)/6_final.v $(TILE_VIEWS)/crc_tile.v --top guntur_crc \
	    --chains $(BLOCK_RESULTS)/scan_chains.csv --work build/scan/guntur_crc_final

fourstate-final: $(TILE_VIEWS)/crc_tile.v $(BLOCK_RESULTS)/6_final.gds
	$(MAKE) fourstate-reset fourstate-rail FOURSTATE_BLOCK_V=$(BLOCK_RESULTS)/6_final.v \
	    FOURSTATE_TILE_V=$(TILE_VIEWS)/crc_tile.v FOURSTATE_WORK=build/fourstate/final

# SIGN-OFF
# Both levels from the committed files to GDS, the command at each level, then the project's
# own scripts. Sign-off records each run in runs/signoff.csv.

signoff: tile-views block-final
	$(SIGNOFF) run signoff/crc_tile.toml --record; tile=$$?; \
	$(SIGNOFF) run signoff/guntur_crc.toml --record; block=$$?; \
	$(MAKE) -k scan-shift fourstate-final flat-timing targets; own=$$?; \
	test $$tile -eq 0 -a $$block -eq 0 -a $$own -eq 0

# CI

ci: model-test func-signoff early floorplan-check

clean:
	rm -rf build/*

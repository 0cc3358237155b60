# guntur-crc: model, bench, flow and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
LEVELS := crc_tile guntur_crc

.PHONY: all ci model-test func-signoff early floorplan-check targets signoff views clean

all: signoff

# The block that is handed off is release 1.0's routed block with the CLEAR ECO applied. The
# project's own scripts and the views read it.
HANDOFF_RESULTS = $(ECO_RESULTS)

include flow/stamps.mk
include flow/crc_tile/crc_tile.mk
include flow/guntur_crc/guntur_crc.mk
include flow/guntur_crc/eco.mk
include flow/gated.mk
include flow/grade.mk
include flow/grade_own.mk
include flow/gate_equiv.mk
include flow/power.mk
include flow/fourstate.mk
include flow/views.mk
include flow/whatif.mk

TILE_PLACED_ODB = $(TILE_RESULTS)/3_place.odb
BLOCK_SYNTH_V   = $(BLOCK_RESULTS)/1_2_yosys.v

# MODEL

model-test:
	$(PYTHON) -m pytest -q model/tests

# FUNCTION SIGN-OFF (RTL ONLY)

FUNC_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: $(addprefix func-signoff-,$(LEVELS))

func-signoff: $(addprefix func-signoff-,$(LEVELS))

# FUNC_CORES_crc_tile and FUNC_CORES_guntur_crc set a level's cores (empty: the command's default).
$(addprefix func-signoff-,$(LEVELS)): func-signoff-%:
	$(SIGNOFF) run signoff/$*.toml --only $(FUNC_CHECKS) $(if $(FUNC_CORES_$*),-j $(FUNC_CORES_$*))

# The changed block's RTL and bench are the patched copy, and so are release 1.2's at both levels.
# Release 1.2 is the delivered release, and its function sign-off judges every function check
# that needs no netlist.
ECO_FUNC_CHECKS   ?= lock,design,bench
GATED_FUNC_CHECKS ?= $(FUNC_CHECKS)
GATED_LEVELS       = crc_tile_gated guntur_crc_gated

.PHONY: func-signoff-eco func-signoff-gated $(addprefix func-signoff-,$(GATED_LEVELS))

func-signoff-eco: eco-tree
	$(SIGNOFF) run signoff/guntur_crc_eco.toml --only $(ECO_FUNC_CHECKS) $(if $(FUNC_CORES_eco),-j $(FUNC_CORES_eco))

func-signoff-gated: $(addprefix func-signoff-,$(GATED_LEVELS))

$(addprefix func-signoff-,$(GATED_LEVELS)): func-signoff-%: gated-tree
	$(SIGNOFF) run signoff/$*.toml --only $(GATED_FUNC_CHECKS) $(if $(FUNC_CORES_$*),-j $(FUNC_CORES_$*)) \
	    --out build/signoff-function/$*

# The 1.25 GHz grade's RTL and bench are its own patched copy.
GRADE_LEVELS = crc_tile_1g25 guntur_crc_1g25

.PHONY: func-signoff-grade $(addprefix func-signoff-,$(GRADE_LEVELS))

func-signoff-grade: $(addprefix func-signoff-,$(GRADE_LEVELS))

$(addprefix func-signoff-,$(GRADE_LEVELS)): func-signoff-%: grade-tree
	$(SIGNOFF) run signoff/$*.toml --only $(ECO_FUNC_CHECKS) $(if $(FUNC_CORES_$*),-j $(FUNC_CORES_$*)) \
	    --out build/signoff-function/$*

# EARLY CONSTRAINT CHECKS

.PHONY: early-tile early-block

early: early-tile early-block

TILE_SIGNOFF  ?= signoff/crc_tile.toml
BLOCK_SIGNOFF ?= signoff/guntur_crc.toml

early-tile: tile-place
	$(SIGNOFF) run $(TILE_SIGNOFF) --early $(TILE_PLACED_ODB)

# The block is synthesized against the placed tile's views, since CI does not route the tile,
# and its early run reads the same views, so that paths into the tiles are judged.
early-block: tile-early-views
	$(MAKE) -j 1 block-synth TILE_VIEWS=$(TILE_EARLY_VIEWS) BLOCK_TILE=
	$(SIGNOFF) run $(BLOCK_SIGNOFF) --early $(BLOCK_SYNTH_V) -D tile_views=$(TILE_EARLY_VIEWS)

floorplan-check: tile-place
	$(PYTHON) scripts/check_floorplan.py $(TILE_PLACED_ODB)

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
# Run after both levels' sign-off, whose reports give the IR figures.

TILE_FINAL_ODB  = $(TILE_RESULTS)/6_final.odb
BLOCK_FINAL_ODB = $(HANDOFF_RESULTS)/6_final.odb
SIGNOFF_REPORTS ?= build/signoff

TILE_REPORT     ?= $(SIGNOFF_REPORTS)/crc_tile/report.json
BLOCK_REPORT    ?= $(SIGNOFF_REPORTS)/guntur_crc_eco/report.json
BLOCK_BUMPS     ?= signoff/guntur_crc.bumps.toml
BLOCK_LIMITS    ?= signoff/guntur_crc.limits.toml
TARGETS_OUT     ?= build/targets
TARGETS_THREADS ?= 2

# Sign-off analyses the drop at the typical corner's supply. The own block analysis charges each
# tile's supply only with that supply's current, and must first agree with sign-off where both
# count the same currents. Sign-off feeds a bump point as one node and the own analysis over the
# strap's width, which moves a figure by up to about 0.1 points (percent of the supply).
IR_SUPPLY_VOLTS ?= 0.70
IR_AGREE        ?= 0.1

targets:
	mkdir -p $(TARGETS_OUT)
	$(PYTHON) scripts/check_targets.py $(TILE_FINAL_ODB) $(TILE_PLACED_ODB) $(BLOCK_FINAL_ODB) \
	    $(TILE_REPORT) $(BLOCK_REPORT) --supply-volts $(IR_SUPPLY_VOLTS) \
	    --ir-table $(TARGETS_OUT)/ir_tiles.csv; checks=$$?; \
	$(PYTHON) scripts/ir_block_rails.py --block-database $(BLOCK_FINAL_ODB) --tile-database $(TILE_FINAL_ODB) \
	    --block-report $(BLOCK_REPORT) --tile-report $(TILE_REPORT) --bumps $(BLOCK_BUMPS) \
	    --limits $(BLOCK_LIMITS) --supply-volts $(IR_SUPPLY_VOLTS) --tolerance $(IR_AGREE) \
	    --threads $(TARGETS_THREADS) --out $(TARGETS_OUT)/ir_block_rails; rails=$$?; \
	test $$checks -eq 0 -a $$rails -eq 0

# ISOLATION INPUTS
# Nothing stands between a switched output and its clamp: every clamp of the tile takes its data
# from a cell of the switched region, and each switched tile pin of the block drives its scan
# clamp alone, within 5 um, on a dont_touch net, both after placement and in the routed block.
ISOLATION_ODBS = tile:$(TILE_FINAL_ODB) block:$(HANDOFF_RESULTS)/3_place.odb block:$(BLOCK_FINAL_ODB)

.PHONY: isolation-check isolation-check-selftest

isolation-check:
	failed=0; for item in $(ISOLATION_ODBS); do \
	  echo "$${item#*:}"; \
	  openroad -python -exit -no_init scripts/check_isolation.py $${item%%:*} $${item#*:} || failed=1; \
	done; test $$failed -eq 0

# Wrong copies of the routed tile and block (a switched driver in the always-on group, a buffer
# ahead of a scan clamp, a clamp 50 um away, a clamp net open to repair) that the check must fail
isolation-check-selftest:
	openroad -python -exit -no_init tests/isolation/isolation_selftest.py $(TILE_FINAL_ODB) $(BLOCK_FINAL_ODB) \
	    build/isolation/selftest

# GRID TRIALS
# A grid and bump pattern tried on a placed or routed block, with the currents of the last
# per-rail analysis (make targets). Not part of sign-off.
.PHONY: grid-trial

GRID_TRIAL_ODB   ?= $(BLOCK_FINAL_ODB)
GRID_TRIAL_PDN   ?= flow/guntur_crc/pdn.tcl
GRID_TRIAL_BUMPS ?= flow/guntur_crc/bumps.tcl
GRID_TRIAL_OUT   ?= build/grid_trial

grid-trial:
	$(PYTHON) scripts/ir_grid_trial.py --database $(GRID_TRIAL_ODB) --pdn $(GRID_TRIAL_PDN) --bumps $(GRID_TRIAL_BUMPS) \
	    --rail-inputs $(TARGETS_OUT)/ir_block_rails --supply-volts $(IR_SUPPLY_VOLTS) --threads $(TARGETS_THREADS) \
	    --out $(GRID_TRIAL_OUT)

# FLAT TIMING ACROSS THE HIERARCHY
# Reads each level's sign-off netlist and parasitics (% stands for the corner). With
# FLAT_NO_BLOCK_SPEF=1 the block's own nets go without parasitics, for a trial on a netlist
# that has no layout yet. FLAT_SDC_SUFFIX picks a speed grade's SDC at both levels (_1g25 reads
# func_1g25.sdc and so on).

.PHONY: flat-timing flat-timing-tile

FLAT_TILE_DIR        ?= build/signoff/crc_tile
FLAT_BLOCK_DIR       ?= build/signoff/guntur_crc_eco
FLAT_TILE_NETLIST    ?= $(FLAT_TILE_DIR)/layout/final.v
FLAT_TILE_SPEF       ?= $(FLAT_TILE_DIR)/parasitics/%.spef
FLAT_BLOCK_NETLIST   ?= $(FLAT_BLOCK_DIR)/layout/final.v
FLAT_BLOCK_SPEF      ?= $(FLAT_BLOCK_DIR)/parasitics/%.spef
FLAT_NO_BLOCK_SPEF   ?= 0
FLAT_MODES           ?= func standby shift
FLAT_TILE_SDC        ?= constraints/crc_tile
FLAT_SDC_SUFFIX      ?=
FLAT_MAX_UNANNOTATED ?= 10
FLAT_THREADS         ?= 4
FLAT_JOBS            ?= 0
FLAT_TIMEOUT         ?= 3600
FLAT_OUT             ?= build/flat_timing

# The tile's flow places every Vt that either level uses, so its Liberty lists serve both.
# Plain make, not $(MAKE), so that make -n does not start the run.
flat_kit_libs = $$(make --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TILE_CONFIG) \
	WORK_HOME=$(TILE_WORK) print-$(1)_NLDM_LIB_FILES | sed -n 's/^$(1)_NLDM_LIB_FILES: //p')
FLAT_ARGS = --modes $(FLAT_MODES) --max-unannotated $(FLAT_MAX_UNANNOTATED) --threads $(FLAT_THREADS) \
	--jobs $(FLAT_JOBS) --timeout $(FLAT_TIMEOUT) $(if $(FLAT_SDC_SUFFIX),--sdc-suffix $(FLAT_SDC_SUFFIX)) \
	--slow-libs "$(call flat_kit_libs,WC)" --fast-libs "$(call flat_kit_libs,BC)"

flat-timing:
	$(PYTHON) scripts/flat_timing.py $(FLAT_ARGS) --top guntur_crc --out $(FLAT_OUT)/guntur_crc \
	    --netlists $(FLAT_TILE_NETLIST) $(FLAT_BLOCK_NETLIST) \
	    $(if $(filter 1,$(FLAT_NO_BLOCK_SPEF)),,--spef $(FLAT_BLOCK_SPEF)) \
	    --instances $(addprefix u_tile,0 1 2 3 4 5 6 7) --instance-spef $(FLAT_TILE_SPEF) \
	    --instance-constraints $(FLAT_TILE_SDC)

# The tile alone, to compare with its own sign-off
flat-timing-tile:
	$(PYTHON) scripts/flat_timing.py $(FLAT_ARGS) --top crc_tile --out $(FLAT_OUT)/crc_tile \
	    --netlists $(FLAT_TILE_NETLIST) --spef $(FLAT_TILE_SPEF)

# Paths across the tile pins, flat and in the block through the tile's Liberty view (% stands
# for slow or fast), matched by tile pin. Not part of sign-off. BOUNDARY_TABLE_ONLY=1 prints the
# table of the last run again.
.PHONY: boundary-paths

BOUNDARY_TILE_LIB   ?= $(TILE_VIEWS)/crc_tile_%.lib
BOUNDARY_WORST      ?= 5
BOUNDARY_TABLE_ONLY ?= 0
BOUNDARY_OUT        ?= $(FLAT_OUT)/boundary

boundary-paths:
	$(PYTHON) scripts/boundary_paths.py --modes $(FLAT_MODES) --threads $(FLAT_THREADS) --timeout $(FLAT_TIMEOUT) \
	    --slow-libs "$(call flat_kit_libs,WC)" --fast-libs "$(call flat_kit_libs,BC)" \
	    --tile-netlist $(FLAT_TILE_NETLIST) --tile-spef $(FLAT_TILE_SPEF) --tile-liberty $(BOUNDARY_TILE_LIB) \
	    --block-netlist $(FLAT_BLOCK_NETLIST) --block-spef $(FLAT_BLOCK_SPEF) \
	    --instances $(addprefix u_tile,0 1 2 3 4 5 6 7) --instance-constraints $(FLAT_TILE_SDC) \
	    $(if $(FLAT_SDC_SUFFIX),--sdc-suffix $(FLAT_SDC_SUFFIX)) \
	    --worst $(BOUNDARY_WORST) --out $(BOUNDARY_OUT) $(if $(filter 1,$(BOUNDARY_TABLE_ONLY)),--table-only)

# SCAN SHIFT AND FOUR-STATE SIMULATIONS OF THE FINAL NETLISTS

.PHONY: scan-shift scan-shift-selftest fourstate-final

SCAN_THREADS ?= 4
SCAN_TIMEOUT ?= 1200
SCAN_ARGS     = --threads $(SCAN_THREADS) --timeout $(SCAN_TIMEOUT)

scan-shift: $(TILE_VIEWS)/crc_tile.v $(TILE_VIEWS)/scan_chains.csv $(HANDOFF_RESULTS)/6_final.gds
	$(PYTHON) scripts/scan_shift_sim.py $(TILE_VIEWS)/crc_tile.v --top crc_tile $(SCAN_ARGS) \
	    --chains $(TILE_VIEWS)/scan_chains.csv --work build/scan/crc_tile_final
	$(PYTHON) scripts/scan_shift_sim.py $(HANDOFF_RESULTS)/6_final.v $(TILE_VIEWS)/crc_tile.v --top guntur_crc $(SCAN_ARGS) \
	    --chains $(HANDOFF_RESULTS)/scan_chains.csv --work build/scan/guntur_crc_final

# Bad copies of the tile's netlist and chain table, each of which must fail
scan-shift-selftest: $(TILE_VIEWS)/crc_tile.v $(TILE_VIEWS)/scan_chains.csv
	$(PYTHON) tests/scan/scan_shift_selftest.py $(TILE_VIEWS)/crc_tile.v --top crc_tile \
	    --chains $(TILE_VIEWS)/scan_chains.csv --threads $(SCAN_THREADS) --work build/scan/selftest

fourstate-final: $(TILE_VIEWS)/crc_tile.v $(HANDOFF_RESULTS)/6_final.gds
	$(MAKE) fourstate FOURSTATE_BLOCK_V=$(HANDOFF_RESULTS)/6_final.v FOURSTATE_TILE_V=$(TILE_VIEWS)/crc_tile.v \
	    FOURSTATE_BLOCK_ODB=$(BLOCK_FINAL_ODB) FOURSTATE_TILE_ODB=$(TILE_FINAL_ODB) \
	    FOURSTATE_RUNS="reset standby rail rail_at_fall" FOURSTATE_WORK=build/fourstate/final

# DESIGN FILES OF THE PATCHED COPIES
# Each is written from its release's design file by scripts/design_variant.py. make designs
# writes them, and make designs-check fails where a committed one differs.
.PHONY: designs designs-check

DESIGN_VARIANTS    = guntur_crc_eco guntur_crc_gated crc_tile_gated guntur_crc_1g25 crc_tile_1g25
DESIGN_CLEAR_RUNS  = --extra 7=+clear=traffic --extra 10=+clear=standby --extra 11=+clear=resets
DESIGN_GATED_RUNS  = --extra 2=+clear=slow --extra 4=+gate=channels --extra 9=+gate=counters
DESIGN_GRADE_RUNS  = --extra 2=+grade=traffic --extra 5=+grade=apply --extra 6=+grade=resets
DESIGN_CHECK_OUT  ?= build/designs

design_args_guntur_crc_eco   = designs/guntur_crc.json --tree build/eco/tree --config flow/guntur_crc/eco_config.mk \
	--seconds 50 $(DESIGN_CLEAR_RUNS)
design_args_guntur_crc_gated = designs/guntur_crc.json --tree $(GATED_TREE) --config flow/guntur_crc/gated_config.mk \
	--seconds 50 $(DESIGN_CLEAR_RUNS) $(DESIGN_GATED_RUNS)
design_args_crc_tile_gated   = designs/crc_tile.json --tree $(GATED_TREE) --config flow/crc_tile/gated_config.mk \
	--seconds 50 $(DESIGN_CLEAR_RUNS) $(DESIGN_GATED_RUNS)

design_args_guntur_crc_1g25  = designs/guntur_crc.json --tree $(GRADE_TREE) --config flow/guntur_crc/grade_config.mk \
	--seconds 50 $(DESIGN_CLEAR_RUNS) $(DESIGN_GATED_RUNS) $(DESIGN_GRADE_RUNS) --period-ns 0.8 \
	--sdc constraints/guntur_crc/func_1g25.sdc
design_args_crc_tile_1g25    = designs/crc_tile.json --tree $(GRADE_TREE) --config flow/crc_tile/grade_config.mk \
	--seconds 50 $(DESIGN_CLEAR_RUNS) $(DESIGN_GATED_RUNS) $(DESIGN_GRADE_RUNS) --period-ns 0.8 \
	--sdc constraints/crc_tile/func_1g25.sdc

designs:
	$(foreach design,$(DESIGN_VARIANTS),$(PYTHON) scripts/design_variant.py $(design_args_$(design)) \
	    --output designs/$(design).json &&) true

designs-check:
	mkdir -p $(DESIGN_CHECK_OUT)
	$(foreach design,$(DESIGN_VARIANTS),$(PYTHON) scripts/design_variant.py $(design_args_$(design)) \
	    --output $(DESIGN_CHECK_OUT)/$(design).json && cmp $(DESIGN_CHECK_OUT)/$(design).json designs/$(design).json &&) true

# SIGN-OFF
# The current release, 1.3 (the 1.25 GHz grade), from the committed files to GDS at both
# levels, the command at each level, then the project's own scripts. Sign-off records each run
# in runs/signoff.csv. The tile's sign-off runs while the block is built. The block's run reads
# the tile's run and the pin and bump views that make grade-views builds ([[rebuilt]]), so it
# starts once both exist, beside the simulations of the final netlists. Flat timing reads both
# levels' extracted parasitics and the targets both reports, so they come last.
SIGNOFF_LOGS       ?= build/logs
SIGNOFF_TILE_CORES ?= 6
SIGNOFF_CORES      ?= 12

.PHONY: signoff-1.2 release-1.2

signoff:
	$(MAKE) grade-tile-views
	$(MAKE) grade-tile-pins
	mkdir -p $(SIGNOFF_LOGS)
	$(SIGNOFF) run signoff/crc_tile_1g25.toml --record -j $(SIGNOFF_TILE_CORES) \
	    > $(SIGNOFF_LOGS)/signoff_crc_tile_1g25.log 2>&1 & tile=$$!; \
	$(MAKE) grade-block-final && $(MAKE) grade-views; built=$$?; block=1; sims=1; \
	wait $$tile; tile=$$?; tail -3 $(SIGNOFF_LOGS)/signoff_crc_tile_1g25.log; \
	if test $$built -eq 0; then \
	  $(MAKE) -j 1 -k grade-scan-shift grade-fourstate-final > $(SIGNOFF_LOGS)/simulations_1g25.log 2>&1 & sims=$$!; \
	  $(SIGNOFF) run signoff/guntur_crc_1g25.toml --record -j $(SIGNOFF_CORES); block=$$?; \
	  wait $$sims; sims=$$?; tail -5 $(SIGNOFF_LOGS)/simulations_1g25.log; \
	fi; \
	$(MAKE) -j 1 -k grade-flat-timing grade-targets grade-power-table grade-isolation-check; own=$$?; \
	echo "make signoff: tile $$tile, block build $$built, block $$block, simulations $$sims, flat timing, targets, power and isolation $$own"; \
	test $$built -eq 0 -a $$tile -eq 0 -a $$block -eq 0 -a $$sims -eq 0 -a $$own -eq 0

# Release 1.2, clock gating at 1.0 GHz
signoff-1.2:
	$(MAKE) gated-tile-views
	$(MAKE) gated-tile-pins
	mkdir -p $(SIGNOFF_LOGS)
	$(SIGNOFF) run signoff/crc_tile_gated.toml --record -j $(SIGNOFF_TILE_CORES) \
	    > $(SIGNOFF_LOGS)/signoff_crc_tile_gated.log 2>&1 & tile=$$!; \
	$(MAKE) gated-block-final && $(MAKE) gated-views; built=$$?; block=1; sims=1; \
	wait $$tile; tile=$$?; tail -3 $(SIGNOFF_LOGS)/signoff_crc_tile_gated.log; \
	if test $$built -eq 0; then \
	  $(MAKE) -j 1 -k gated-scan-shift gated-fourstate-final > $(SIGNOFF_LOGS)/simulations.log 2>&1 & sims=$$!; \
	  $(SIGNOFF) run signoff/guntur_crc_gated.toml --record -j $(SIGNOFF_CORES); block=$$?; \
	  wait $$sims; sims=$$?; tail -5 $(SIGNOFF_LOGS)/simulations.log; \
	fi; \
	$(MAKE) -j 1 -k gated-flat-timing gated-targets gated-power-table gated-isolation-check; own=$$?; \
	echo "make signoff-1.2: tile $$tile, block build $$built, block $$block, simulations $$sims, flat timing, targets, power and isolation $$own"; \
	test $$built -eq 0 -a $$tile -eq 0 -a $$block -eq 0 -a $$sims -eq 0 -a $$own -eq 0

# RELEASE
# The release bars at each level. A release run compares its figures with the ones that the
# last make signoff recorded, and sign-off refuses to record and release in one run. Each
# writes a folder of its own, so that the recorded runs that the block's run reads stay. The
# core counts are those of release 1.2's recorded release runs.
RELEASE_OUT        ?= build/signoff-release
RELEASE_TILE_CORES ?= 6
RELEASE_CORES      ?= 8

.PHONY: release signoff-1.1 release-1.1

# $(call release_runs,TILE_CONFIGURATION,BLOCK_CONFIGURATION,TARGET)
define release_runs
	mkdir -p $(SIGNOFF_LOGS)
	$(SIGNOFF) run signoff/$(1).toml --release -j $(RELEASE_TILE_CORES) --out $(RELEASE_OUT)/$(1) \
	    > $(SIGNOFF_LOGS)/release_$(1).log 2>&1 & tile=$$!; \
	$(SIGNOFF) run signoff/$(2).toml --release -j $(RELEASE_CORES) --out $(RELEASE_OUT)/$(2) \
	    > $(SIGNOFF_LOGS)/release_$(2).log 2>&1 & block=$$!; \
	wait $$tile; tile=$$?; wait $$block; block=$$?; \
	tail -n 3 $(SIGNOFF_LOGS)/release_$(1).log $(SIGNOFF_LOGS)/release_$(2).log; \
	echo "make $(3): tile $$tile, block $$block"; \
	test $$tile -eq 0 -a $$block -eq 0
endef

release:
	$(call release_runs,crc_tile_1g25,guntur_crc_1g25,release)

release-1.2:
	$(call release_runs,crc_tile_gated,guntur_crc_gated,release-1.2)

# RELEASE 1.1
# Release 1.0's tile and block, the CLEAR ECO on that block, and the command at the tile, at
# release 1.0's block and at the changed block, with the own scripts on the changed block.
SIGNOFF_1V1_TILE_CORES ?= 6
SIGNOFF_1V1_CORES      ?= 4
SIGNOFF_1V1_ECO_CORES  ?= 8

signoff-1.1: tile-views
	mkdir -p $(SIGNOFF_LOGS)
	$(SIGNOFF) run signoff/crc_tile.toml --record -j $(SIGNOFF_1V1_TILE_CORES) > $(SIGNOFF_LOGS)/signoff_crc_tile.log 2>&1 & tile=$$!; \
	$(MAKE) -j 1 block-final eco-final views; built=$$?; block=1; eco=1; sims=1; \
	wait $$tile; tile=$$?; tail -3 $(SIGNOFF_LOGS)/signoff_crc_tile.log; \
	if test $$built -eq 0; then \
	  $(MAKE) -k scan-shift fourstate-final > $(SIGNOFF_LOGS)/simulations.log 2>&1 & sims=$$!; \
	  $(SIGNOFF) run signoff/guntur_crc.toml --record -j $(SIGNOFF_1V1_CORES) > $(SIGNOFF_LOGS)/signoff_guntur_crc.log 2>&1 & block=$$!; \
	  $(SIGNOFF) run signoff/guntur_crc_eco.toml --record -j $(SIGNOFF_1V1_ECO_CORES); eco=$$?; \
	  wait $$block; block=$$?; tail -3 $(SIGNOFF_LOGS)/signoff_guntur_crc.log; \
	  wait $$sims; sims=$$?; tail -5 $(SIGNOFF_LOGS)/simulations.log; \
	fi; \
	$(MAKE) -k flat-timing targets; own=$$?; \
	echo "make signoff-1.1: tile $$tile, block build $$built, release 1.0 block $$block, changed block $$eco, simulations $$sims, flat timing and targets $$own"; \
	test $$built -eq 0 -a $$tile -eq 0 -a $$block -eq 0 -a $$eco -eq 0 -a $$sims -eq 0 -a $$own -eq 0

release-1.1:
	mkdir -p $(SIGNOFF_LOGS)
	$(SIGNOFF) run signoff/crc_tile.toml --release -j 3 --out $(RELEASE_OUT)/crc_tile \
	    > $(SIGNOFF_LOGS)/release_crc_tile.log 2>&1 & tile=$$!; \
	$(SIGNOFF) run signoff/guntur_crc.toml --release -j 4 --out $(RELEASE_OUT)/guntur_crc \
	    > $(SIGNOFF_LOGS)/release_guntur_crc.log 2>&1 & block=$$!; \
	$(SIGNOFF) run signoff/guntur_crc_eco.toml --release -j 8 --out $(RELEASE_OUT)/guntur_crc_eco \
	    > $(SIGNOFF_LOGS)/release_guntur_crc_eco.log 2>&1 & eco=$$!; \
	wait $$tile; tile=$$?; wait $$block; block=$$?; wait $$eco; eco=$$?; \
	tail -n 3 $(SIGNOFF_LOGS)/release_crc_tile.log $(SIGNOFF_LOGS)/release_guntur_crc.log $(SIGNOFF_LOGS)/release_guntur_crc_eco.log; \
	echo "make release-1.1: tile $$tile, release 1.0 block $$block, changed block $$eco"; \
	test $$tile -eq 0 -a $$block -eq 0 -a $$eco -eq 0

# CI
# The delivered release 1.2: function sign-off of its patched copy at both levels (lock,
# design, bench, mutants and coverage at 1.0 GHz), the reference model's tests, the design
# files' check, and its tile through placement with both levels' early checks and the floorplan
# checks. Each level's function sign-off builds the block's bench three times (runs, coverage
# and mutants), and most of that time goes to single compilations on one core each, so the flow
# runs beside it on cores that would otherwise stay idle. The flow's metric reports are not read
# in CI and are left out.
CI_JOBS         ?= 5
CI_TILE_CORES   ?= 5
CI_BLOCK_CORES  ?= 5
CI_FLOW_THREADS ?= 4

.PHONY: ci-flow ci-grade ci-grade-flow

# $(call ci_flow_steps,PREFIX): a release's tile through placement, both levels' early checks
# and the floorplan checks. ORFS must run in a serial make, because a parallel one synthesizes
# twice (one recipe for two outputs) and can start a stage's steps together. The steps run one
# after another too, since each sub-make checks the same content stamps and two of them side by
# side race on a stamp's temporary file.
define ci_flow_steps
	$(MAKE) -j 1 $(1)-tile-place
	$(MAKE) -j 1 $(1)-early
	$(MAKE) -j 1 $(1)-floorplan-check
endef

ci:
	$(MAKE) -j $(CI_JOBS) --output-sync=target model-test designs-check func-signoff-gated ci-flow \
	    FUNC_CORES_crc_tile_gated=$(CI_TILE_CORES) FUNC_CORES_guntur_crc_gated=$(CI_BLOCK_CORES) \
	    TILE_THREADS=$(CI_FLOW_THREADS) BLOCK_THREADS=$(CI_FLOW_THREADS) SKIP_REPORT_METRICS=1

ci-flow:
	$(call ci_flow_steps,gated)

# The 1.25 GHz grade, outside CI while it is not released: its function sign-off of lock,
# design and bench at both levels beside the same flow steps on its own copy.
CI_GRADE_JOBS        ?= 5
CI_GRADE_TILE_CORES  ?= 4
CI_GRADE_BLOCK_CORES ?= 5

ci-grade:
	$(MAKE) -j $(CI_GRADE_JOBS) --output-sync=target func-signoff-grade ci-grade-flow \
	    FUNC_CORES_crc_tile_1g25=$(CI_GRADE_TILE_CORES) FUNC_CORES_guntur_crc_1g25=$(CI_GRADE_BLOCK_CORES) \
	    SKIP_REPORT_METRICS=1

ci-grade-flow:
	$(call ci_flow_steps,grade)

clean:
	rm -rf build/*

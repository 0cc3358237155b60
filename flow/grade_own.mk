# VIEWS, SIMULATIONS, FLAT TIMING AND TARGETS OF THE 1.25 GHZ GRADE
# The own scripts on the grade's netlists and layouts, with its SDC files (suffix _1g25) and clk
# at 0.8 ns. The power windows keep release 1.2's cycle counts, 250 cycles at peak and 2000 in
# idle and standby, so that with the same settling count the peak window covers the same
# traffic words as at 1.0 GHz.
GRADE_VIEWS_OUT = $(CURDIR)/build/views_1g25

GRADE_HANDOFF_VARS = $(GRADE_BLOCK_VARS) HANDOFF_RESULTS=$(GRADE_BLOCK_WORK)/results/asap7/guntur_crc/base \
	VIEWS_OUT=$(GRADE_VIEWS_OUT) VIEWS_SDC_SUFFIX=_1g25 \
	FLAT_TILE_DIR=build/signoff/crc_tile_1g25 FLAT_BLOCK_DIR=build/signoff/guntur_crc_1g25 FLAT_SDC_SUFFIX=_1g25 \
	TILE_REPORT=build/signoff/crc_tile_1g25/report.json BLOCK_REPORT=build/signoff/guntur_crc_1g25/report.json \
	BLOCK_LIMITS=signoff/guntur_crc_1g25.limits.toml \
	TILE_SIGNOFF=signoff/crc_tile_1g25.toml BLOCK_SIGNOFF=signoff/guntur_crc_1g25.toml \
	POWER_TILE_RESULTS=$(GRADE_TILE_WORK)/results/asap7/crc_tile/base \
	POWER_BLOCK_RESULTS=$(GRADE_BLOCK_WORK)/results/asap7/guntur_crc/base \
	POWER_TILE_SIGNOFF=build/signoff/crc_tile_1g25 POWER_BLOCK_SIGNOFF=build/signoff/guntur_crc_1g25 \
	POWER_TILE_LIBERTY=$(GRADE_TILE_VIEWS)/crc_tile_typical.lib POWER_OUT=build/power/release-1.3 \
	POWER_PERIOD_NS=0.8 POWER_PEAK_WINDOW_NS=200 POWER_WINDOW_NS=1600 FOURSTATE_PERIOD_NS=0.8

GRADE_OWN = views scan-shift fourstate-final flat-timing targets power-table early floorplan-check \
	boundary-paths isolation-check isolation-check-selftest

.PHONY: $(addprefix grade-,$(GRADE_OWN)) grade-tile-pins

$(addprefix grade-,$(GRADE_OWN)): grade-%: $(GRADE_TREE)/applied
	$(MAKE) $* $(if $(filter views,$*),views-check) $(GRADE_HANDOFF_VARS)

# The tile's pin view, which the tile's sign-off holds to the committed one. It is named in the
# grade's views folder, since TILE_VIEW_DIR in this make is the default folder's.
grade-tile-pins: $(GRADE_TREE)/applied
	$(MAKE) $(GRADE_VIEWS_OUT)/crc_tile/crc_tile_pins.csv $(GRADE_HANDOFF_VARS)

# POWER TABLE PERIOD
# The bench runs clk at this period, which must equal the final SDC's. The option is added for
# these targets alone, so that it joins POWER_ARGS wherever flow/power.mk is included.
POWER_PERIOD_NS ?= 1.0

power-table power-table-selftest: POWER_ARGS += --period-ns $(POWER_PERIOD_NS)

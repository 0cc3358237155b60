export PLATFORM    = asap7
export DESIGN_NAME = guntur_crc
export DESIGN_NICKNAME = guntur_crc

export BLOCK_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT   := $(abspath $(BLOCK_FLOW_DIR)/../..)

# SOURCES
# The tile's own units stay out, so that crc_tile is the black box of its Liberty view. The
# block keeps the shared synchronizer and clock gate wrappers.
BLOCK_WRAPPERS = rtl/crc_sync.sv rtl/crc_reset_sync.sv rtl/crc_clock_gate.sv rtl/crc_iso_clamp.sv
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(BLOCK_WRAPPERS) $(shell python3 -c \
  'import json, sys; tile = set(json.load(open(sys.argv[2]))["files"]); \
  print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if f not in tile))' \
  $(PROJECT_ROOT)/designs/guntur_crc.json $(PROJECT_ROOT)/designs/crc_tile.json))
export SDC_FILE = $(PROJECT_ROOT)/constraints/guntur_crc/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# TILE VIEWS
# Abstract and timing views from the tile flow. A stand-in can be named on the command line.
export TILE_VIEWS ?= $(PROJECT_ROOT)/build/crc_tile/views
export TILE_LEF       = $(TILE_VIEWS)/crc_tile.lef
export TILE_SLOW_LIB  = $(TILE_VIEWS)/crc_tile_slow.lib
export TILE_FAST_LIB  = $(TILE_VIEWS)/crc_tile_fast.lib
export TILE_GDS       = $(TILE_VIEWS)/crc_tile.gds
export ADDITIONAL_LEFS = $(TILE_LEF)
export ADDITIONAL_LIBS = $(TILE_SLOW_LIB)
export ADDITIONAL_GDS  = $(TILE_GDS)

# SYNTHESIS
# The stock adder map (FAx1, HAxp5) builds the 32-bit event counters as ripple carry, which
# misses 1 GHz by about 300 ps after placement, so ABC maps the adders instead.
export ADDER_MAP_FILE =
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_FAST_LIB)

# FLOORPLAN GEOMETRY
# Tiles sit on a grid of 0.432 um in x (M3, M5 and site pitches) and 0.192 um in y (M4 and M6
# pitches), so their pins land on the block's tracks.
export EDGE_COLUMN_WIDTH = 11.0
export TILE_CHANNEL_MAX  = 10.0
export STRIP_HEIGHT      = 15.0
export SOUTH_ROWS_HEIGHT = 2.7
export TILE_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(TILE_LEF) 2>/dev/null)

GEOMETRY := $(shell awk -v w=$(word 1,$(TILE_SIZE)) -v h=$(word 2,$(TILE_SIZE)) \
  -v column=$(EDGE_COLUMN_WIDTH) -v channel=$(TILE_CHANNEL_MAX) -v strip=$(STRIP_HEIGHT) \
  -v south=$(SOUTH_ROWS_HEIGHT) 'function up(v, g) { return g * int(v / g + 0.9999) } \
  function down(v, g) { return g * int(v / g + 0.0001) } BEGIN { \
    margin_x = 1.296; margin_y = 0.54; gap = 1.0; \
    tile_x = up(margin_x + column + gap, 0.432); \
    pitch = down(w + channel, 0.432); \
    tile_y = up(margin_y + south, 0.192); \
    core_x1 = up(tile_x + 7 * pitch + w + (tile_x - margin_x - column) + column, 0.054); \
    core_y1 = margin_y + up(tile_y + h + strip - margin_y, 0.27); \
    printf "%.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f", \
      margin_x, margin_y, core_x1, core_y1, core_x1 + margin_x, core_y1 + margin_y, tile_x, tile_y, pitch }')

export CORE_AREA   = $(wordlist 1,4,$(GEOMETRY))
export DIE_AREA    = 0 0 $(wordlist 5,6,$(GEOMETRY))
export TILE_ORIGIN = $(wordlist 7,8,$(GEOMETRY))
export TILE_PITCH  = $(word 9,$(GEOMETRY))

# FLOORPLAN
export FOOTPRINT_TCL     = $(BLOCK_FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.0
# The first strip row stays 1.3 um clear of the tiles, where the M5 straps begin: a row at
# 1.0 um shared a VSS rail without vias, which dropped 35.6 mV at the pb_ output buffers.
export MACRO_ROWS_HALO_Y = 1.3
export MACRO_PLACE_HALO  = 1.0 1.0
export PDN_TCL           = $(BLOCK_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL      = $(BLOCK_FLOW_DIR)/bumps.tcl
export BUMP_SOURCES_FILE = $(WORK_HOME)/signoff/guntur_crc.bumps.toml

# PLACEMENT
export PLACE_DENSITY = 0.45
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(BLOCK_FLOW_DIR)/place.tcl
export POST_GLOBAL_PLACE_TCL = $(BLOCK_FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(BLOCK_FLOW_DIR)/place.tcl

# CLOCK TREE
# Port budgets follow the tree, so timing is repaired in cts.tcl after the constraints are
# read again.
export PRE_CTS_TCL = $(BLOCK_FLOW_DIR)/clock.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4f_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_FLOW_DIR)/cts.tcl
export BLOCK_SDC = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_FLOW_DIR)/place.tcl
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_FLOW_DIR)/global_route.tcl

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(BLOCK_FLOW_DIR)/final_report.tcl
export WRITE_ODB_AND_SDC_EACH_STAGE = 1

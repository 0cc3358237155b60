export DESIGN_NAME     = crc_tile
export DESIGN_NICKNAME = crc_tile
export PLATFORM        = asap7

TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_FLOW := $(TILE_ROOT)/flow/crc_tile
export TILE_LIB := $(TILE_ROOT)/flow/lib

# SYNTHESIS
export VERILOG_FILES = $(addprefix $(TILE_ROOT)/,$(shell python3 -c 'import json,sys; print(*json.load(open(sys.argv[1]))["files"])' $(TILE_ROOT)/designs/crc_tile.json))
export SDC_FILE      = $(TILE_ROOT)/constraints/crc_tile/func.sdc

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SEGMENT_BYTES          ?= 1
export VERILOG_TOP_PARAMS      = SEGMENT_BYTES $(SEGMENT_BYTES)
export ABC_CLOCK_PERIOD_IN_PS  = 1000

# ABC maps the length counters, since the stock adder map ripples through FAx1 and HAxp5.
export ADDER_MAP_FILE =

# Flops, clock buffers, ties and taps take the first flavour. DFFHQx4 is excluded on
# make's command line, since the platform sets DONT_USE_CELLS after this file.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC

# TIMING CORNERS
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# FLOORPLAN
export TILE_UTILIZATION = 52
export TILE_BAND_HEIGHT = 13
export TILE_PIN_SPAN    = 30

# M6 straps of VDD_RX, VSS and VDD: centres from the core's lower edge, repeated at the pitch.
# They run across the band and the pass-through span too, whose M6 pins keep off them.
export TILE_M6_PITCH   = 5.4
export TILE_M6_WIDTH   = 0.288
export TILE_M6_OFFSETS = 0.513 0.897 3.2
export PRE_FLOORPLAN_TCL  = $(TILE_FLOW)/core_size.tcl
export FOOTPRINT_TCL      = $(TILE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/scan_swap.tcl
export PDN_TCL            = $(TILE_FLOW)/pdn.tcl
export POST_PDN_TCL       = $(TILE_FLOW)/pdn_join.tcl

# PLACEMENT
export PLACE_DENSITY          = 0.66
export PRE_GLOBAL_PLACE_TCL   = $(TILE_FLOW)/place.tcl
export POST_GLOBAL_PLACE_TCL  = $(TILE_FLOW)/scan_stitch.tcl
export PRE_RESIZE_TCL         = $(TILE_FLOW)/place.tcl
export PRE_DETAIL_PLACE_TCL   = $(TILE_FLOW)/place.tcl

# CLOCK TREE
# LVT buffers keep the insertion delay, and with it the derated part of every port budget,
# near 250 ps at SS.
export PRE_CTS_TCL            = $(TILE_FLOW)/clock.tcl
export TILE_CLOCK_GATE_CELL   = ICGx4_ASAP7_75t_L
export CTS_BUF_LIST           = BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TILE_FLOW)/cts.tcl
export TILE_SDC               = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 10
export TILE_PT_HOLD_MARGIN   ?= 15

# Repair aims 30 ps past zero, since extracted setup came within 10 ps of it on the clamp
# enable path (pwr_iso_q to pb_) where global-route estimates left it alone.
export SETUP_SLACK_MARGIN     = 30

# Slews are repaired to 80% of the Liberty limit. The clamp enable, 83 loads on one buffer
# along the north edge, passed the flow's estimate and reached 0.35 ns at FF once extracted.
export SLEW_MARGIN            = 20

# ROUTING
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M6
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/place.tcl

# FILL AND FINAL REPORT
# Plain fill of each flavour, without the platform's decaps, which can break spacing to the
# wires that are already routed.
export PRE_FILLCELL_TCL  = $(TILE_FLOW)/fill.tcl
export FILL_CELLS        = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
export PWR_NETS_VOLTAGES = VDD $(VOLTAGE) VDD_RX $(VOLTAGE)


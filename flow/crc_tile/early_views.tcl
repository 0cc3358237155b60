# Placement-stage views of the tile, so that the block can be synthesized and checked before
# the tile is routed. One corner a session, ideal clocks, placement parasitics.
set corner $::env(TILE_VIEW_CORNER)
set tag [dict get {slow SS fast FF typical TT} $corner]
set views $::env(TILE_VIEWS)

# LIBRARIES
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/*_${vt}_${tag}_*] {
    read_liberty $lib
  }
}
read_db $::env(TILE_PLACED_ODB)

# CONSTRAINTS
# Driving cells are left out, since write_timing_model would count them into every arc.
proc ::set_driving_cell {args} {}
read_sdc $::env(TILE_FUNC_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

# VIEWS
file mkdir $views
write_timing_model -library_name crc_tile_$corner $views/crc_tile_$corner.lib
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/crc_tile.lef
}

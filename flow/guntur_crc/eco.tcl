source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source [file join [file dirname [info script]] place.tcl]
set block [ord::get_db_block]

# PARASITICS
# The routed wires are extracted, so that repair sees the delays that sign-off will.
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min

# BEFORE
set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}

# HOLD REPAIR
# The last hold misses after routing are mended with delay cells on the routed database. The
# margin covers the difference between the flow's extraction and sign-off's.
unset_dont_use [get_lib_cells */HB*]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(BLOCK_ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose

# TOUCHED NETS
# Every net on a new or moved cell loses its wires and is routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 781 "ECO: [dict size $touched] nets to route again."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
if {![design_is_routed]} {
  error "ECO: unrouted nets."
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

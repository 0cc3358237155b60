source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_router.odb 5_1_grt.sdc
source $::env(TILE_LIB)/regions.tcl

# CONSTRAINTS AND PARASITICS
# Hold is judged on the router's wires, extracted as the final report does, with the budgets
# counted from the routed tree.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_eco_before.spef
read_spef $::env(RESULTS_DIR)/5_2_eco_before.spef
report_worst_slack -min
report_worst_slack -max

# HOLD REPAIR
# Sign-off found hold misses of a few ps on pass-through inputs whose routed wires came out
# shorter than global route had them. Delay cells go in at the register inputs, legalized in
# their regions, and only the nets they touch are routed again.
unset_dont_use [get_lib_cells */HB*]
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] $inst
}
global_route -start_incremental
repair_timing -hold -hold_margin 4 -verbose

# Only the new cells move: the others are locked while the legalizer runs.
foreach inst [dict values $before] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
tile_join_regions
tile_connect_supplies
detailed_placement
foreach inst [dict values $before] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

set touched [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 951 "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] new cells, [dict size $touched] nets routed again."
global_route -end_incremental
tile_connect_supplies
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -droute_end_iter 30 -verbose 1

# RESULT
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_eco_after.spef
read_spef $::env(RESULTS_DIR)/5_2_eco_after.spef
report_worst_slack -min
report_worst_slack -max
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

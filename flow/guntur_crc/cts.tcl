# SCAN ENABLE TREE
# scan_en reaches 5,646 pins along the whole block and every mode holds it constant, so repair
# leaves it alone and one port buffer drove them all. The case analysis is lifted while the
# design is repaired, so that the net gets its tree, and the constraints below restore it.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design

# Port budgets count from the registers' mean clock arrival, which exists only once the tree
# is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
estimate_parasitics -placement

source $::env(BLOCK_FLOW_DIR)/tile_clock.tcl
build_tile_clock_trunk clk clk $::env(TILE_SLOW_LIB)
build_tile_clock_trunk pclk pclk $::env(TILE_SLOW_LIB)

# Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which the platform bars
# with its *xp* pattern. With buffers alone, the port inputs took 6,442 buffers and still
# missed by 148 ps.
unset_dont_use [get_lib_cells */HB*]

repair_timing_helper
detailed_placement
check_placement -verbose

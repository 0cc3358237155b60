source [file join [file dirname [info script]] clock_tree.tcl]

# SCAN ENABLE TREE
# scan_en reaches 5,646 pins along the whole block and every mode holds it constant, so repair
# leaves it alone and one port buffer drove them all. The case analysis is lifted while the
# design is repaired, so that the net gets its tree, and the constraints below restore it.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design

# CONSTRAINTS
# Port budgets count from the registers' mean clock arrival, which exists only once the tree
# is built, so the constraints are read again before timing repair. ORFS has unset SDC_FILE by
# now, hence BLOCK_SDC. The flow's constraints (::block_flow) keep the hold and removal checks of
# rst_n, presetn and pwr_rx_good, which the functional mode cuts but shift mode, where the
# tester drives them against the clocks, has, and derate the tiles' arcs further for hold.
set ::clock_tree_built 1
set ::block_flow 1
source $::env(BLOCK_SDC)
estimate_parasitics -placement

# CLOCK BALANCE
balance_clock clk clk $::env(TILE_SLOW_LIB)
balance_clock pclk pclk $::env(TILE_SLOW_LIB)

# REPAIR
# Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which the platform bars
# with its *xp* pattern. With buffers alone, the port inputs took 6,442 buffers and still
# missed by 148 ps.
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

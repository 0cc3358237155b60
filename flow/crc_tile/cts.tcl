source $::env(TILE_LIB)/regions.tcl
tile_guard_legalizer

# SCAN ENABLE AND CLAMP ENABLE TREES
# scan_en reaches the SE pin of every scan flop, and every mode holds it constant, so
# repair_design leaves it alone: one port buffer drove all 3,700 pins with a 108 ns edge.
# The case analysis is lifted while the design is repaired, so that the net gets its tree.
# The clamp enable runs along the whole north edge, where one buffer for 80 clamps met the
# slew limit on estimates and missed it by 26 ps at FF once extracted, so fanout is held to
# 24 from here on.
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_fanout 24 [current_design]
estimate_parasitics -placement
repair_design

# RESET REMOVAL IN SHIFT MODE
# In shift mode the tester drives rst_n and presetn against their clocks from the mean
# arrival, and each reaches its reset synchronizer's asynchronous pins through the port
# buffer alone: removal missed by 49 ps (rst_n) and 18 ps (presetn) at FF. The flow repairs
# the functional mode only, where the resets have no hold check, so a chain of buffers
# (about 12 ps each at FF) is put in front of those pins.
foreach {synchronizer stages} {u_clk_reset_sync 6 u_pclk_reset_sync 3} {
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $synchronizer/*/RESETN] \
      -buffer_name reset_removal$stage
  }
}

# PORT BUDGETS FROM THE TREE
# The SDC measures the mean clock arrival once the tree exists, so it is read again before
# repair. ORFS has unset SDC_FILE by now, hence TILE_SDC.
# The pass-through inputs are repaired TILE_PT_HOLD_MARGIN ps further, since at 10 ps one of them
# missed hold by 9.6 ps at FF once routed.
set ::clock_tree_built 1
set ::tile_hold_margin $::env(TILE_PT_HOLD_MARGIN)
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

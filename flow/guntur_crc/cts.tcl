source [file join [file dirname [info script]] clock_tree.tcl]

# SCAN ENABLE TREE
# scan_en reaches 5,646 pins along the whole block and every mode holds it constant, so repair
# leaves it alone and one port buffer drove them all. The case analysis is lifted while the
# design is repaired, so that the net gets its tree, and the constraints below restore it.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design

# RESET REMOVAL AND POWER-GOOD HOLD IN SHIFT MODE
# The functional constraints bound these inputs with set_max_delay, under which repair sees no
# hold check, so the first routed block missed in shift mode: rst_n removal at u_clk_reset_sync
# by 57 ps at SS, presetn removal at u_pclk_reset_sync by 13 ps at FF and pwr_rx_good hold at
# u_good_sync by 46 ps at SS. Chains of BUFx2 (about 25 ps each at SS, 12 ps at FF) go in
# front of those pins.
foreach {pattern stages name} {
  u_clk_reset_sync/*/RESETN 4 rst_n_removal
  u_pclk_reset_sync/*/RESETN 3 presetn_removal
  u_power_seq/u_good_sync/meta_q*/D 3 pwr_rx_good_hold
} {
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pattern] \
      -buffer_name ${name}$stage -net_name ${name}_net$stage
  }
}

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
# BLOCK_BALANCE_FAST balances at the fast corner too, where the delay buffers are about half as
# slow and the trunk's wires are not.
if {[info exists ::env(BLOCK_BALANCE_FAST)]} {
  set balance_libs [dict create slow $::env(TILE_SLOW_LIB) fast $::env(TILE_FAST_LIB)]
  balance_clock_corners clk clk $balance_libs
  balance_clock_corners pclk pclk $balance_libs
} else {
  balance_clock clk clk $::env(TILE_SLOW_LIB)
  balance_clock pclk pclk $::env(TILE_SLOW_LIB)
}

# LINE INPUTS
# The tile's fast view reads the hold checks at its rx_ pins about 10 ps short of flat timing,
# where the tile's own clock tree takes the on-chip-variation derate (rx_data[32] of tile 5 at
# FF: 99.3 ps in the view, 113.7 ps through the tile's netlist). On the second gated layout,
# 35 line inputs kept under 10 ps of hold in the block and flat timing missed by up to 3.8 ps.
# Each line input's port buffer takes HB2xp67, which has the BUFx2 footprint and is about
# 10 ps slower at FF. A port buffer in front of a heavy tile pin (rx_valid, 11.8 fF, and
# rx_chan, 7.0 fF) keeps its BUFx2, whose slew an HB2xp67 would take to 276 ps at SS, and the
# delay cell goes in front of it instead.
set block [ord::get_db_block]
set line_delay_cell HB2xp67_ASAP7_75t_R
set swapped 0
set inserted 0
foreach port [get_ports rx_*] {
  set buffers [lmap iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
  }]
  if {[llength $buffers] != 1 || [[[lindex $buffers 0] getMaster] getName] ne "BUFx2_ASAP7_75t_R"} {
    utl::error FLW 794 "Line input [get_full_name $port] has no single BUFx2 port buffer."
  }
  set buffer [lindex $buffers 0]
  set load 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$buffer getName]/Y]]] {
    if {[get_property $pin direction] eq "input"} {
      set load [expr {$load + [get_property [$pin liberty_port] capacitance]}]
    }
  }
  if {$load <= 2.0} {
    $buffer swapMaster [[ord::get_db] findMaster $line_delay_cell]
    incr swapped
  } else {
    insert_buffer -buffer_cell $line_delay_cell -load_pins [get_pins [$buffer getName]/A] \
      -buffer_name [$buffer getName]_delay -net_name [$buffer getName]_delay_net
    incr inserted
  }
}
utl::info FLW 795 "$swapped line input buffers swapped to $line_delay_cell, $inserted delay cells inserted."

# REPAIR
# Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which the platform bars
# with its *xp* pattern. With buffers alone, the port inputs took 6,442 buffers and still
# missed by 148 ps. With BLOCK_REPAIR_AT_GRT, hold waits for the global route's parasitics:
# repaired here on the placement's estimate, release 1.0 took 1,558 hold buffers, where about
# 1,100 meet the check on the extracted layout.
unset_dont_use [get_lib_cells */HB*]
if {[info exists ::env(BLOCK_REPAIR_AT_GRT)]} {
  repair_timing_helper -setup
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

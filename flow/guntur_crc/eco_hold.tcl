source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]

# ROUTING STATE
# The global router sees the routes before the netlist changes, so that only the nets that
# change are routed again.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# DELAY CELLS
# Sign-off's timing of the balanced-trunk layout (commit 62378d7) at FF, in every mode with its
# own constraints, left these endpoints under 5 ps of hold, the margin that flat timing needs
# over the block's own, after the repair at global route had met them on its estimate: the
# pclk reset synchronizer's removal from presetn (-9.1 ps in shift mode), pwr_rx_good and
# rst_n into the sequencer, a scan input of tile 4 and two scan hops in the counters. Each
# takes one delay cell in front of its pins. Timed on that extracted layout, the worst hold
# at FF then reads +5.2 ps in every mode, and setup keeps its worst slack.
unset_dont_use [get_lib_cells */HB*]
set endpoints {
  presetn       HB2xp67_ASAP7_75t_R {u_pclk_reset_sync/meta_q$_DFF_PN0_/RESETN u_pclk_reset_sync/sync_q$_DFF_PN0_/RESETN}
  pwr_rx_good   BUFx2_ASAP7_75t_R   {u_power_seq/u_good_sync/meta_q$_DFF_P_/D}
  rst_n         BUFx2_ASAP7_75t_R   {u_power_seq/reset_n_q$_DFF_P_/D}
  tile4_scan_in BUFx2_ASAP7_75t_R   {u_tile4/scan_in[1]}
  counters4_sof BUFx2_ASAP7_75t_R   {u_counters4/word_sof_q[0]$_DFF_P_/SI}
  counters3_open BUFx2_ASAP7_75t_R  {u_counters3/open_q[8]$_SDFFE_PN0P_/SI}
}
set before [dict create]
foreach cell [$block getInsts] {
  dict set before [$cell getName] 1
}
set touched {}
foreach {name master pins} $endpoints {
  set loads [get_pins $pins]
  if {[llength $loads] != [llength $pins]} {
    utl::error FLW 790 "ECO: the pins of $name are not all found."
  }
  lappend touched [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getName]
  insert_buffer -buffer_cell $master -load_pins $loads -buffer_name eco_${name}_hold -net_name eco_${name}_hold_net
  lappend touched [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getName]
}
global_connect

# The tool appends a number to the new names, so the new cells are found by difference.
set added {}
foreach cell [$block getInsts] {
  if {![dict exists $before [$cell getName]]} {
    lappend added [$cell getName]
  }
}
if {[llength $added] != [llength $endpoints] / 3} {
  utl::error FLW 792 "ECO: [llength $added] new cells, against [expr {[llength $endpoints] / 3}] endpoints."
}

# PLACEMENT
# Every other cell is locked, so the legalizer moves only the new ones.
set locked {}
foreach cell [$block getInsts] {
  if {[$cell getName] ni $added && [$cell getPlacementStatus] eq "PLACED"} {
    $cell setPlacementStatus LOCKED
    lappend locked $cell
  }
}
detailed_placement
foreach cell $locked {
  $cell setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_hold.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_hold_drc.rpt -droute_end_iter 64 -verbose 1
for {set round 0} {$round < 3} {incr round} {
  if {[check_antennas] == 0} break
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_hold_drc.rpt -droute_end_iter 64 -verbose 1
}
utl::info FLW 791 "ECO: [llength $added] delay cells added, [llength $touched] nets routed again."

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(TILE_LIB)/regions.tcl
tile_guard_legalizer
set block [ord::get_db_block]

# ROUTING STATE
# The global router sees the routed nets before the netlist changes, so that only the nets
# that change are routed again.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# HOLD AT THE POWER CONTROL INPUTS
# Sign-off at 0.8 ns found pwr_stop_q, pwr_srst_q and pwr_iso_q 4 to 7 ps short of hold at
# FF: their leaf of the always-on tree comes 33 ps after the reference register, and the
# flow's repair stopped at the inputs' setup window. A delay cell goes in front of each D pin.
set hold_registers {pwr_stop_q pwr_srst_q pwr_iso_q}
set touched {}
foreach name $hold_registers {
  set pin [get_pins ${name}*/D]
  lappend touched [get_full_name [get_nets -of_objects $pin]]
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin -buffer_name eco_hold_$name \
    -net_name eco_hold_${name}_net
}

# SLEW ON THE SCAN ENABLE TREE
# Six pins of the scan enable tree read up to 331 ps at SS against 320 ps. The drivers of
# their nets take the next faster flavour of the same footprint, which needs no new wiring.
set swapped 0
foreach pin {fanout2410/A fanout2422/A u_combine_tree/prefix[188]$_DFF_P_/SE u_combine_tree/prefix[329]$_DFF_P_/SE
             u_channel_state/check_prefix[329]$_DFF_P_/SE u_channel_state/check_distance[27]$_DFF_P_/SE} {
  set net [get_nets -of_objects [get_pins $pin]]
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
  set master [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} faster] || [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster]} {
    $inst swapMaster [[ord::get_db] findMaster $faster]
    incr swapped
  }
}
utl::info FLW 985 "ECO: [llength $hold_registers] hold delay cells, $swapped scan enable drivers swapped to a faster flavour."

# PLACEMENT
# Routed cells are locked, so the legalizer moves only the new ones, whose names insert_buffer
# extends with a number.
global_connect
set locked {}
foreach cell [$block getInsts] {
  if {![string match eco_hold_* [$cell getName]] && [$cell getPlacementStatus] eq "PLACED"} {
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
# The nets that lost a pin are routed again; the new nets have no wires yet.
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_grade.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_grade_drc.rpt -droute_end_iter 64 -verbose 1
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set drivers_file $::env(RESULTS_DIR)/5_2_eco_drivers.txt

# APPLY
# The second session swaps the cells that the first one chose, on the routed database as the
# router wrote it: extract_parasitics drops the wires' patches, so a database written after it
# broke 16,447 minimum-area rules.
if {$::env(ECO_STEP) eq "apply"} {
  set swapped 0
  foreach {name master} [read [set channel [open $drivers_file]]] {
    set driver [$block findInst $name]
    if {$driver eq "NULL"} { utl::error FLW 784 "ECO: no instance $name." }
    $driver swapMaster [[ord::get_db] findMaster $master]
    incr swapped
  }
  close $channel
  utl::info FLW 783 "ECO: $swapped drivers swapped to LVT."
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit 0
}

# PARASITICS
# The timer reads the extracted wires only from a SPEF.
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_eco.spef
read_spef $::env(RESULTS_DIR)/5_2_eco.spef

# SLEW
# The driver of every net with a pin within 10% of the slew limit at the slow corner takes the
# LVT cell of the same footprint, which needs no new wiring. After the route with a 30% slew
# margin one strip net (an APB buffer, place4439) still read 320.9 ps at sign-off against 320.
set_max_transition 288 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set drivers {}
foreach line [split $report \n] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)} $line -> pin limit slew slack]} continue
  if {[catch {get_nets -of_objects [get_pins $pin]} net]} continue
  foreach other [get_pins -of_objects $net] {
    if {[get_property $other direction] eq "output"} {
      dict set drivers [get_full_name [get_cells -of_objects $other]] $slew
    }
  }
}
set channel [open $drivers_file w]
dict for {name slew} $drivers {
  set driver [$block findInst $name]
  if {$driver eq "NULL"} continue
  set master [[$driver getMaster] getName]
  if {![string match *_ASAP7_75t_R $master]} continue
  set faster [[ord::get_db] findMaster [string map {_75t_R _75t_L} $master]]
  if {$faster eq "NULL"} continue
  puts $channel "$name [$faster getName]"
  utl::info FLW 782 "$name: $master to [$faster getName], $slew ps at a load."
}
close $channel

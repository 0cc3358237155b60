source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set corner $::env(TILE_VIEW_CORNER)
set views $::env(TILE_VIEWS)
set work $views/parts
set merge [file normalize [file join [file dirname [info script]] ../lib/merge_timing_views.py]]
file mkdir $work

# CONSTRAINTS
# The functional SDC is read without its driving cells, since write_timing_model would count
# the clock port's driver into every arc, and without clock uncertainty.
rename ::set_driving_cell ::tile_stock_set_driving_cell
proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# TIMING MODEL
# write_timing_model gives each arc the latest path's delay, without the SDC's derate (the models
# written with and without it are identical): the block derates the arcs as its own cells. Where
# an output's earliest path is shorter (a pb_ bit's data flop against the isolation enable that
# also reaches it), the merge adds a second arc that gives the earliest path at the SDC's output
# load, so that the block's hold checks see it.
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name crc_tile_$corner $work/model_$corner.lib
set_timing_derate -early 1.0
set_timing_derate -late 1.0
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# The earliest and latest arrival at each output from each clock's registers, rise and fall, as
# the output's own arrivals give them. Paths that start at an input are left out.
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
proc clocked_arrivals {port} {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set times {}
  foreach side {min max} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set start [[$path start_path] pin]
        if {[$start is_top_level_port] && [get_full_name $start] ni $::clock_ports} continue
        if {![regexp {(?:min|max) (\S+) } [$path tag] -> clock]} continue
        set ps [expr {[$path arrival] * 1e12}]
        set key [list $clock $transition $side]
        if {![dict exists $times $key]} {
          dict set times $key $ps
        } elseif {$side eq "min"} {
          dict set times $key [expr {min([dict get $times $key], $ps)}]
        } else {
          dict set times $key [expr {max([dict get $times $key], $ps)}]
        }
      }
      $paths finish
    }
  }
  return $times
}

set channel [open $work/spread_$corner.tsv w]
puts $channel "output\tfrom\ttransition\tearliest_ps\tlatest_ps"
foreach {output clock} [exec python3 $merge --list-arcs $work/model_$corner.lib] {
  set times [clocked_arrivals [get_ports $output]]
  foreach transition {rise fall} {
    if {![dict exists $times [list $clock $transition min]]} continue
    puts $channel [format "%s\t%s\t%s\t%.3f\t%.3f" $output $clock $transition \
      [dict get $times [list $clock $transition min]] [dict get $times [list $clock $transition max]]]
  }
}
close $channel

# The Liberty view: the model with the earliest arcs added.
exec python3 $merge --load 5 --model $work/model_$corner.lib --spread $work/spread_$corner.tsv --out $views/crc_tile_$corner.lib

# ABSTRACT
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/crc_tile.lef
}

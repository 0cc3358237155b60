set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set work $views/parts
set flow_lib [file normalize [file join [file dirname [info script]] ../lib]]
file mkdir $work
set_thread_count $::env(VIEW_THREADS)

# LIBRARIES
# The kit's libraries of this corner and the tile's view of the same corner, nothing else.
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The functional SDC is read without its driving cells, since write_timing_model would count
# the clock ports' drivers into every arc, and without its derate and clock uncertainty, which
# the chip applies.
proc ::set_driving_cell {args} {}
proc ::set_timing_derate {args} {}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# TIMING MODEL
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name guntur_crc_$corner $work/model_$corner.lib

# CLOCK INSERTION
# The model's clock tree paths end at the tiles' clock pins. The view gets the whole insertion
# delay, the tiles' own trees included, as the timer reports it.
set channel [open $work/insertion_$corner.tsv w]
puts $channel "pin\ttransition\tmin_ps\tmax_ps"
foreach clock [all_clocks] {
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -clocks $clock -digits 3
  set report [sta::redirect_string_end]
  set found 0
  foreach line [split $report "\n"] {
    regexp {^(rise|fall) -> } $line -> transition
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> earliest latest]} {
      puts $channel "[get_full_name [lindex [get_property $clock sources] 0]]\t$transition\t$earliest\t$latest"
      incr found
    }
  }
  if {$found != 2} {
    utl::error FLW 762 "Clock [get_name $clock]: $found latency lines in report_clock_latency, expected 2."
  }
}
close $channel
exec python3 $flow_lib/set_clock_insertion.py --lib $work/model_$corner.lib \
  --insertion $work/insertion_$corner.tsv --out $views/guntur_crc_$corner.lib >@ stdout

# ABSTRACT
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/guntur_crc.lef
}

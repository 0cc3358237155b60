set lib_file $::env(CHECK_LIB)
set cell $::env(CHECK_CELL)
set clocks $::env(CHECK_CLOCKS)

# CORNER
# The view's nominal voltage must be the corner's, which catches a session that loaded the
# wrong libraries.
set channel [open $lib_file]
set head [read $channel 4000]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $head -> voltage] || abs($voltage - $::env(CHECK_VOLTAGE)) > 1e-6} {
  error "$lib_file: nominal voltage [expr {[info exists voltage] ? $voltage : {missing}}], expected $::env(CHECK_VOLTAGE) V"
}
read_liberty $lib_file

# PINS AGAINST THE ABSTRACT
set library [get_name [lindex [get_libs *] 0]]
set lib_cell [get_lib_cells -quiet $library/$cell]
if {![llength $lib_cell]} {
  error "$lib_file has no cell $cell"
}
set channel [open $::env(CHECK_PINS)]
set abstract [split [string trim [read $channel]] "\n"]
close $channel
set viewed {}
foreach pin [get_lib_pins $library/$cell/*] {
  if {[$pin is_bus]} continue
  dict set viewed [get_name $pin] [get_property $pin direction]
}
# write_timing_model gives the supply ports as plain inputs, so a supply may have any direction.
set wrong {}
set supplies {}
foreach line $abstract {
  lassign $line name direction
  if {![dict exists $viewed $name]} {
    lappend wrong "$name missing"
  } elseif {$direction eq "supply"} {
    lappend supplies $name
    dict unset viewed $name
  } elseif {[dict get $viewed $name] ne $direction} {
    lappend wrong "$name [dict get $viewed $name], abstract $direction"
  }
}
if {[dict size $viewed] + [llength $supplies] != [llength $abstract]} {
  lappend wrong "[expr {[dict size $viewed] + [llength $supplies]}] pins against [llength $abstract] in the abstract"
}
if {[llength $wrong]} {
  error "$lib_file: [llength $wrong] differences from the abstract, first [lrange $wrong 0 4]"
}
puts "$library/$cell: [dict size $viewed] signal pins and supplies [join $supplies {, }] as in the abstract, nominal $voltage V"

# INSTANCE
# The view is timed as the one cell of a wrapper, every input and output on its clock.
set buses {}
foreach name [dict keys $viewed] {
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
    dict set buses $base [expr {max($bit, [expr {[dict exists $buses $base] ? [dict get $buses $base] : 0}])}]
  } else {
    dict set buses $name {}
  }
}
set wrapper [file join [file dirname $::env(CHECK_PINS)] [file rootname [file tail $lib_file]]_wrapper.v]
set channel [open $wrapper w]
puts $channel "module view_check ([join [dict keys $buses] {, }]);"
dict for {base top} $buses {
  set direction [dict get $viewed [expr {$top eq {} ? $base : "$base\[0\]"}]]
  puts $channel "  $direction [expr {$top eq {} ? {} : "\[$top:0\] "}]$base;"
}
puts $channel "  $cell u_view ([join [lmap base [dict keys $buses] {string cat . $base ( $base )}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design view_check

foreach clock $clocks {
  create_clock -name $clock -period 1000 [get_ports $clock]
}
set_propagated_clock [all_clocks]
set data_inputs [lmap port [all_inputs] {expr {[get_name $port] in $clocks ? [continue] : $port}}]
set_input_delay 0 -clock [lindex $clocks 0] $data_inputs
set_output_delay 0 -clock [lindex $clocks 0] [all_outputs]
set_load 5 [all_outputs]

# Every output must be reached from a clock through the view, except those tied off in the
# netlist.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set untimed [lsort [lmap line [lrange [split [string trim $report] "\n"] 1 end] {string trim $line}]]
if {$untimed ne [lsort $::env(CHECK_UNTIMED)]} {
  error "$lib_file: outputs without a timing arc are {$untimed}, expected {$::env(CHECK_UNTIMED)}"
}

# INSERTION DELAY
foreach clock $clocks {
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -clocks $clock -digits 1
  set report [sta::redirect_string_end]
  if {![regexp {\n\s*([0-9.]+)\s+([0-9.]+) internal clock latency} $report -> earliest latest]} {
    error "$lib_file: $clock has no insertion delay"
  }
  regexp {\n\s*([0-9.]+)\s+([0-9.]+) latency} $report -> earliest latest
  puts "insertion $clock rise $earliest to $latest ps"
}

# ARCS
foreach port $::env(CHECK_ARCS) {
  foreach side {max min} {
    set ends [find_timing_paths -through [get_ports $port] -path_delay $side]
    if {![llength $ends]} {
      error "$lib_file: no $side path through $port"
    }
  }
  report_checks -through [get_ports $port] -path_delay min_max -format end
  report_checks -through [get_ports $port] -path_delay max -fields {slew cap} -digits 1
}

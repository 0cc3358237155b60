suppress_msg 1212

# DESIGN
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
foreach netlist $::env(FLAT_NETLISTS) { read_verilog $netlist }
link_design $::env(FLAT_TOP)

# PARASITICS
# The block's own SPEF can be left out only for a trial on a netlist that has no layout.
if {$::env(FLAT_SPEF) ne ""} { read_spef $::env(FLAT_SPEF) }
foreach instance $::env(FLAT_INSTANCES) { read_spef -path $instance $::env(FLAT_INSTANCE_SPEF) }

# Collects the leaf pins on the net of a hierarchical pin, inside or outside its instance.
proc leaf_pins {pin side} {
  set prefix [get_full_name [$pin instance]]/
  set found {}
  set pins [[$pin net] connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_hierarchical]} continue
    set inside [string match $prefix* [get_full_name $other]]
    if {$inside == ($side eq "inside")} { lappend found $other }
  }
  $pins finish
  return $found
}

# MODE CONSTANTS INSIDE THE INSTANCES
# The tile's mode SDC holds its registered power controls where they are used (the clock gate's
# enable, the clamps), behind flops that the block's constants at the tile pins never pass. Those
# constants are set again in every instance, ahead of the block's SDC, so that a register they
# stop is never taken as the reference for the port budgets. The tile's constants on its own
# ports must arrive from the block's, which is checked once the block's SDC is in.
set instance_constants {}
if {$::env(FLAT_INSTANCE_SDC) ne ""} {
  set channel [open $::env(FLAT_INSTANCE_SDC)]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    if {![string match *set_case_analysis* $line]} continue
    if {![regexp {^\s*set_case_analysis\s+([01])\s+\[get_(pins|ports)\s+(\S+)\]\s*$} $line -> value kind pattern]} {
      error "cannot read the instance constant '$line'"
    }
    foreach instance $::env(FLAT_INSTANCES) {
      set pins [get_pins -quiet $instance/$pattern]
      if {![llength $pins]} { error "the instance constant '$line' matches nothing in $instance" }
      if {$kind eq "pins"} {
        set_case_analysis $value $pins
      } else {
        lappend instance_constants $value $pins
      }
    }
  }
}

# CONSTRAINTS
# The SDC finds the files that it sources from the repository root, and with the tree built it
# propagates every clock before it takes the mean arrival for the port budgets.
set ::clock_tree_built 1
set here [pwd]
cd $::env(FLAT_ROOT)
source $::env(FLAT_SDC)
cd $here
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set mismatched 0
foreach {value pins} $instance_constants {
  foreach pin $pins {
    foreach load [leaf_pins $pin inside] {
      if {![$load is_load] || [sta::pin_sim_logic_value $load] eq $value} continue
      puts "mode_mismatch [get_full_name $pin] [get_full_name $load] [sta::pin_sim_logic_value $load] (expected $value)"
      incr mismatched
    }
  }
}
if {[info exists ::flat_design_only]} return

# UNANNOTATED NETS
# The report gives each driver on one line and, where its net is annotated in part, the loads
# that were missed on the lines under it. A driver without loads (an unused input, a dummy clock
# load) has no net in the SPEF and is not counted. Without the block's own SPEF only nets wholly
# inside an instance are counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set nets {}
foreach line [split $report \n] {
  if {[regexp {^ (\S+)$} $line -> driver]} { dict set nets $driver {} }
  if {[regexp {^  (\S+)$} $line -> load]} { dict lappend nets $driver $load }
}
set unannotated 0
dict for {driver loads} $nets {
  if {$::env(FLAT_SPEF) eq ""} {
    set instance [lindex [split $driver /] 0]
    if {$instance ni $::env(FLAT_INSTANCES) || [lsearch -not -glob $loads $instance/*] >= 0} continue
  }
  set pin [sta::find_pin $driver]
  if {![llength $loads] && $pin ne "NULL"} {
    if {[$pin net] eq "NULL"} continue
    set pins [[$pin net] connected_pin_iterator]
    while {[$pins has_next]} { if {[[$pins next] is_load]} { lappend loads load } }
    $pins finish
    if {![llength $loads]} continue
  }
  incr unannotated
  puts "unannotated $driver"
}

# UNCONSTRAINED ENDPOINTS
# A register whose clock pin the mode holds constant (the switched domain in standby) is stopped,
# not unconstrained, and is counted apart. So is an integrated clock gate on such a clock, whose
# enable is checked against it.
set stopped_registers {}
foreach pin [all_registers -clock_pins] {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} { dict set stopped_registers [get_full_name [$pin instance]] 1 }
}
foreach cell [get_cells -quiet -hierarchical -filter {ref_name =~ ICG*}] {
  set pin [$cell find_pin CLK]
  if {$pin ne "NULL" && [sta::pin_sim_logic_value $pin] in {0 1}} { dict set stopped_registers [get_full_name $cell] 1 }
}
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set report [sta::redirect_string_end]
set listed 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $report -> listed
set unconstrained 0
set stopped 0
foreach line [split $report \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> endpoint]} continue
  set held [dict exists $stopped_registers [string range $endpoint 0 [string last / $endpoint]-1]]

  # An output port that only stopped registers reach is stopped with them (a scan output of the
  # switched domain).
  set port [get_ports -quiet $endpoint]
  if {!$held && [llength $port]} {
    set starts [get_fanin -to $port -startpoints_only -flat]
    set held [expr {[llength $starts] > 0}]
    foreach start $starts {
      if {[$start is_top_level_port] || ![dict exists $stopped_registers [get_full_name [$start instance]]]} { set held 0 }
    }
  }
  if {$held} {
    incr stopped
  } else {
    incr unconstrained
    if {$unconstrained <= 20} { puts "unconstrained $endpoint" }
  }
}
if {$stopped + $unconstrained != $listed} { error "read $stopped stopped and $unconstrained unconstrained endpoints of $listed listed" }

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 2 > $::env(FLAT_PATHS)
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 2 >> $::env(FLAT_PATHS)

# RESULT
proc ns {time} { format %.6f [expr {[sta::time_ui_sta $time] * 1e9}] }
puts "flat_timing_result $::env(FLAT_MODE) $::env(FLAT_CORNER) [ns [worst_slack -max]] [ns [worst_slack -min]]\
  [ns [total_negative_slack -max]] [ns [total_negative_slack -min]] $unannotated $unconstrained $stopped $mismatched"

suppress_msg 1212

# DESIGN
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
foreach netlist $::env(FLAT_NETLISTS) { read_verilog $netlist }
link_design $::env(FLAT_TOP)

# PARASITICS
# The block's own SPEF can be left out only for a trial on a netlist that has no layout.
if {$::env(FLAT_SPEF) ne ""} { read_spef $::env(FLAT_SPEF) }
foreach instance $::env(FLAT_INSTANCES) { read_spef -path $instance $::env(FLAT_INSTANCE_SPEF) }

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
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set report [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $report -> unconstrained

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 2 > $::env(FLAT_PATHS)
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 2 >> $::env(FLAT_PATHS)

# RESULT
proc ns {time} { format %.6f [expr {[sta::time_ui_sta $time] * 1e9}] }
puts "flat_timing_result $::env(FLAT_MODE) $::env(FLAT_CORNER) [ns [worst_slack -max]] [ns [worst_slack -min]]\
  [ns [total_negative_slack -max]] [ns [total_negative_slack -min]] $unannotated $unconstrained"

suppress_message STA 1212

# LIBRARIES AND LAYOUT
# One corner per session, as in sign-off: with several corners loaded, a generated clock's
# latency mixes them.
foreach lib $::env(WHATIF_LIBS) { read_liberty $lib }
read_db $::env(WHATIF_ODB)

# Sign-off renames the cells and nets that the tree builder named with escaped slashes under a
# kept module before it extracts, so the SPEF knows only the plain names.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} { $object rename $plain }
}

proc read_parasitics {} {
  set spef $::env(WHATIF_SPEF)
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

# CONSTRAINTS
# The SDC takes the port budgets from the mean clock arrival, which needs the parasitics, and
# the loads that it sets afterwards reach the nets' reduced models only once the SPEF is read
# again. Sign-off reads it before and after the SDC in the same way. The budgets follow the
# clock tree, so a swap on the tree moves them: the swapped layout is constrained afresh in a
# session of its own, never in the session that made the swaps.
read_parasitics
set ::clock_tree_built 1
foreach {name value} $::env(WHATIF_VARS) {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $::env(WHATIF_ROOT)
foreach sdc $::env(WHATIF_SDC) { source $sdc }
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics

# SWAPS
# The candidates call the swap ECO's own procedures (swap_to_lvt, swap_to_rvt), read from the
# ECO script, or replace_cell. This session holds the main mode at the slow corner, so that a
# candidate that picks its cells by a timing query sees that mode, and it writes the swapped
# layout for the timing sessions.
proc script_procs {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^\s*proc\s} $command]} { uplevel #0 $command }
    set command ""
  }
}

if {$::env(WHATIF_TASK) eq "swap"} {
  script_procs $::env(WHATIF_SWAP_PROCS)
  set masters [dict create]
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  foreach file $::env(WHATIF_SWAPS) {
    puts "whatif_candidates $file"
    uplevel #0 [list source $file]
  }

  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} { error "the candidates added $name, and a what-if only swaps masters" }
    if {[dict get $masters $name] ne $master} {
      puts "whatif_swap $name [dict get $masters $name] $master"
      incr changed
    }
  }
  if {[llength [$block getInsts]] != [dict size $masters]} { error "the candidates removed cells, and a what-if only swaps masters" }
  if {!$changed} { error "the candidates changed no master" }
  write_db $::env(WHATIF_SWAPPED)
  puts "whatif_done swap"
  exit
}

# PARASITICS CHECK
# A database that is not the extracted layout leaves nets without parasitics. A driver without
# loads (a dummy clock load) has no net in the SPEF and is not counted.
source [file join [file dirname [info script]] .. lib parasitics.tcl]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set drivers [loaded_unannotated_drivers [sta::redirect_string_end]]
set unannotated [llength $drivers]
foreach driver [lrange $drivers 0 9] { puts "unannotated $driver" }
puts "whatif_unannotated $unannotated"

# FIGURES
proc ps {seconds} {
  if {$seconds eq "INF" || abs($seconds) > 1e-3} { return - }
  format %.4f [expr {$seconds * 1e12}]
}

proc worst_end {side args} {
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $ends]} { return [list - -] }
  set end [lindex $ends 0]
  list [ps [$end slack]] [get_full_name [$end pin]]
}

proc figure {name slack where} {
  puts "whatif_figure [list $name] $slack $where"
}

foreach {side name} {max setup min hold} {
  lassign [worst_end $side] slack where
  figure $name [ps [sta::worst_slack_cmd $side]] $where
}

foreach group $::env(WHATIF_GROUPS) {
  foreach {side name} {max setup min hold} {
    figure "$name in group $group" {*}[worst_end $side -path_group $group]
  }
}

foreach pattern $::env(WHATIF_ENDPOINTS) {
  set pins [get_pins -quiet -hierarchical $pattern]
  if {![llength $pins]} { error "no pin matches the endpoint pattern $pattern" }
  foreach {side name} {max setup min hold} {
    figure "$name to $pattern" {*}[worst_end $side -to $pins]
  }
}

# Each register's clock latency is taken midway between early and late, as sign-off's check of
# the port registers takes it, and set against the mean of its clock's registers.
foreach pattern $::env(WHATIF_CLOCK_GROUPS) {
  set offsets {}
  set farthest 0
  set where -
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} continue
    set mean [lindex [dict values $means] 0]
    dict for {pin corners} $pins {
      if {![string match $pattern [get_full_name [$pin instance]]]} continue
      set offset [expr {[lindex [dict values $corners] 0] - $mean}]
      lappend offsets $offset
      if {abs($offset) >= abs($farthest)} {
        set farthest $offset
        set where [get_full_name $pin]
      }
    }
  }
  if {![llength $offsets]} { error "no clocked register matches the clock group $pattern" }
  figure "clock offset of $pattern, mean" [ps [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]] -
  figure "clock offset of $pattern, farthest" [ps $farthest] $where
}

puts "whatif_done time"

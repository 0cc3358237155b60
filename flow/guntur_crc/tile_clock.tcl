# TILE CLOCK TRUNK
# The tree builder takes a tile's clock pin for a sink deep in the block's tree, and the
# tiles' registers came out 260 to 390 ps after the mean of the block's registers, the end
# tiles latest. The tiles' clock pins therefore get a trunk of their own along the strip: a
# repeater above each tile, fed from the clock port's net westward and eastward, and delay
# buffers in front of each pin, so that the tile's registers (pin arrival plus the mean of
# the view's min_clock_tree_path and max_clock_tree_path) meet the block's mean arrival,
# against which the tile's own port budgets were set.

# The mean insertion delay of a clock pin in the tile's slow view, in ps.
proc tile_insertion_delay {lib_file pin_name} {
  set text [read [set channel [open $lib_file]]]
  close $channel
  set start [string first "pin(\"$pin_name\")" $text]
  set end [string first "pin(" $text [expr {$start + 1}]]
  set pin_text [string range $text $start $end]
  set delays {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" $pin_text -> delay]} {
      utl::error FLW 731 "No $kind on pin $pin_name in $lib_file."
    }
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

# The rising clock's arrival at a pin at the slow corner, midway between early and late, in ps.
proc clock_pin_arrival {pin_name clock {corner slow}} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::get_port_pin_error pin $pin_name] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock]
          && $path_corner eq $corner && $path_clock eq $clock} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    utl::error FLW 732 "No propagated $clock arrival at $pin_name."
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 * 1e12}]
}

proc build_tile_clock_trunk {clock pin_name lib_file {tolerance 8}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set insertion [tile_insertion_delay $lib_file $pin_name]
  set mean [mean_clock_arrival $clock slow]
  set target [expr {$mean - $insertion}]
  utl::info FLW 733 [format "%s: registers' mean %.1f ps, tile insertion %.1f ps, pin target %.1f ps." \
    $clock $mean $insertion $target]

  # REPEATERS
  set root [[$block findBTerm $clock] getNet]
  set port_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set tiles {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin_box [[$inst findITerm $pin_name] getBBox]
    lappend tiles [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMax] $inst]
  }
  set west [lsort -integer -decreasing -index 0 [lmap tile $tiles {expr {[lindex $tile 0] < $port_x ? $tile : [continue]}}]]
  set east [lsort -integer -increasing -index 0 [lmap tile $tiles {expr {[lindex $tile 0] >= $port_x ? $tile : [continue]}}]]
  foreach side {west east} {
    set feed $root
    foreach tile [set $side] {
      lassign $tile x y inst
      set name [$inst getName]
      set repeater [odb::dbInst_create $block $repeater_master ${name}_${pin_name}_repeater]
      $repeater setLocation $x [expr {$y + round(4.0 * $dbu)}]
      $repeater setPlacementStatus PLACED
      set trunk [odb::dbNet_create $block ${name}_${pin_name}_trunk]
      $trunk setSigType CLOCK
      [$repeater findITerm A] connect $feed
      [$repeater findITerm Y] connect $trunk
      set iterm [$inst findITerm $pin_name]
      $iterm disconnect
      $iterm connect $trunk
      set feed $trunk
    }
  }
  estimate_parasitics -placement

  # DELAY TO THE TARGET
  foreach tile [lsort -integer -index 0 $tiles] {
    set name [[lindex $tile 2] getName]
    set arrival [clock_pin_arrival $name/$pin_name $clock]
    set before $arrival
    # A buffer goes in while it brings the pin nearer the target, each step as long as the last.
    set added 0
    set step 25.0
    while {$target - $arrival > $step / 2 && $added < 30} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name/$pin_name] \
        -buffer_name ${name}_${pin_name}_delay$added
      estimate_parasitics -placement
      set previous $arrival
      set arrival [clock_pin_arrival $name/$pin_name $clock]
      set step [expr {max(5.0, $arrival - $previous)}]
      incr added
    }
    if {$arrival > $target + $tolerance || $arrival < $target - $tolerance} {
      utl::warn FLW 734 [format "%s/%s is %.1f ps from its target." $name $pin_name [expr {$arrival - $target}]]
    }
    utl::info FLW 735 [format "%s/%s: trunk %.1f ps, pin %.1f ps after %d delay buffers." \
      $name $pin_name $before $arrival $added]
  }
}

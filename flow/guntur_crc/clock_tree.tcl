# BLOCK CLOCK TREE
# Each clock runs from its port in the middle of the north edge along the strip, on each side
# as a balanced tree of repeaters whose last ones each drive a pair of tiles' clock pins and the
# taps for the block's registers above those tiles (counters, fabric, sequencer); the end pairs
# also drive a tap for their edge column. The tree builder builds a tree below
# each tap. Delay buffers in front of each tap and each tile pin then bring every register,
# the tiles' included, to the latest one's mean arrival at the slow corner.

proc clock_is_gate {master} {
  return [string match ICG* [$master getName]]
}

# Sink groups by location: the west column, the span of each tile with half of each channel,
# and the east column.
proc clock_sink_group {x tiles} {
  lassign [lindex $tiles 0] first_x0
  lassign [lindex $tiles end] - last_x1
  if {$x < $first_x0} { return west }
  if {$x > $last_x1} { return east }
  set best {}
  set distance {}
  foreach tile $tiles {
    lassign $tile x0 x1 inst
    set centre [expr {($x0 + $x1) / 2.0}]
    if {$distance eq {} || abs($x - $centre) < $distance} {
      set distance [expr {abs($x - $centre)}]
      set best [$inst getName]
    }
  }
  return $best
}

proc build_clock_taps {clock pin_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set root [[$block findBTerm $clock] getNet]
  set port_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

  # TILES WEST TO EAST
  set tiles {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend tiles [list [$box xMin] [$box xMax] $inst]
  }
  set tiles [lsort -integer -index 0 $tiles]

  # SINKS
  # The clock gates of a span get a tap of their own, without a tree below it, so that the
  # registers behind the gates can be balanced with the tap's own.
  set groups {}
  set gates {}
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[clock_is_gate [$inst getMaster]]} {
      dict lappend gates [clock_sink_group $x $tiles] $iterm
    } else {
      dict lappend groups [clock_sink_group $x $tiles] $iterm
    }
  }

  # TRUNK
  # Releases 1.0 and 1.1 keep their chain of repeaters, one above each tile, out from the port.
  set trunks {}
  set west [lmap tile $tiles {expr {[lindex $tile 1] <= $port_x ? $tile : [continue]}}]
  set east [lmap tile $tiles {expr {[lindex $tile 1] > $port_x ? $tile : [continue]}}]
  if {![info exists ::env(BLOCK_BALANCED_TRUNK)]} {
    foreach side {west east} {
      set feed $root
      foreach tile [expr {$side eq "west" ? [lreverse $west] : $east}] {
        lassign $tile x0 x1 inst
        set name [$inst getName]
        set pin_box [[$inst findITerm $pin_name] getBBox]
        set repeater [odb::dbInst_create $block $repeater_master ${name}_${pin_name}_repeater]
        $repeater setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
          [expr {[$pin_box yMax] + round(4.0 * $dbu)}]
        $repeater setPlacementStatus PLACED
        set trunk [odb::dbNet_create $block ${name}_${pin_name}_trunk]
        $trunk setSigType CLOCK
        [$repeater findITerm A] connect $feed
        [$repeater findITerm Y] connect $trunk
        [$inst findITerm $pin_name] connect $trunk
        dict set trunks $name $trunk
        set feed $trunk
      }
    }
    return [clock_taps_on_trunks $clock $tiles $trunks $groups $gates]
  }

  # BALANCED TRUNK
  set pin_y [expr {[[[[lindex $tiles 0 2] findITerm $pin_name] getBBox] yMax] + round(4.0 * $dbu)}]
  set repeater [odb::dbInst_create $block $repeater_master ${clock}_trunk_repeater]
  $repeater setLocation $port_x $pin_y
  $repeater setPlacementStatus PLACED
  set trunk [odb::dbNet_create $block ${clock}_trunk]
  $trunk setSigType CLOCK
  [$repeater findITerm A] connect $root
  [$repeater findITerm Y] connect $trunk
  foreach side {west east} {
    set trunks [dict merge $trunks [clock_branch $trunk [set $side] $pin_y $pin_name ${clock}_trunk_$side]]
  }
  return [clock_taps_on_trunks $clock $tiles $trunks $groups $gates]
}

# The gate taps and taps of each group, each on the trunk net of its tile, the edge columns on
# their end tile's. Returns the taps' net names.
proc clock_taps_on_trunks {clock tiles trunks groups gates} {
  dict set trunks west [dict get $trunks [[lindex $tiles 0 2] getName]]
  dict set trunks east [dict get $trunks [[lindex $tiles end 2] getName]]

  dict for {group sinks} $gates {
    clock_tap $clock gates_$group $sinks [dict get $trunks $group]
    utl::info FLW 741 "$clock gate tap $group: [llength $sinks] gates."
  }

  # TAPS
  # A tap buffer and its net must not share a name, which the Verilog netlist cannot hold.
  set taps {}
  dict for {group sinks} $groups {
    lappend taps [clock_tap $clock tap_$group $sinks [dict get $trunks $group]]
    utl::info FLW 736 "$clock tap $group: [llength $sinks] sinks."
  }
  return $taps
}

# A balanced trunk for a row of tiles, as an H-tree along the strip: a repeater at the middle of
# the row drives one at the middle of each half, down to one for each pair, which drives the
# pair's clock pins. Every tile then sees the same repeaters and the same wire at every corner.
# A chain of repeaters from the port put the end tiles four repeaters out, and at FF, whose
# buffers are about twice as fast as at SS and whose wires are not, tile 0 took its clock 40 ps
# after tile 1 and flat timing missed hold on rx_ there by 16 ps. Returns the net that reaches
# each tile's pin, by tile name.
proc clock_branch {feed tiles y pin_name name} {
  set block [ord::get_db_block]
  set centres [lmap tile $tiles {
    set box [[[lindex $tile 2] findITerm $pin_name] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
  }]
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] ${name}_repeater]
  $repeater setLocation [expr {([tcl::mathfunc::min {*}$centres] + [tcl::mathfunc::max {*}$centres]) / 2}] $y
  $repeater setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$repeater findITerm A] connect $feed
  [$repeater findITerm Y] connect $net

  set trunks {}
  if {[llength $tiles] <= 2} {
    foreach tile $tiles {
      [[lindex $tile 2] findITerm $pin_name] connect $net
      dict set trunks [[lindex $tile 2] getName] $net
    }
    return $trunks
  }
  set half [expr {[llength $tiles] / 2}]
  foreach part {0 1} range [list [list 0 [expr {$half - 1}]] [list $half end]] {
    set trunks [dict merge $trunks [clock_branch $net [lrange $tiles {*}$range] $y $pin_name ${name}_$part]]
  }
  return $trunks
}

# A tap buffer at the centroid of its sinks, fed from the trunk. Returns its net's name.
proc clock_tap {clock name sinks trunk} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $sinks]
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] ${clock}_${name}_buffer]
  $tap setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $tap setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${clock}_${name}]
  $net setSigType CLOCK
  [$tap findITerm A] connect $trunk
  [$tap findITerm Y] connect $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  return ${clock}_${name}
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

# Delay buffers go in front of each pin until it lies within about half a buffer of its
# target, in ps. Each round inserts, for every pin, the buffers that its last step suggests, and then
# times the design once.
proc delays_to_targets {targets clock} {
  set total 0
  set steps {}
  set added {}
  dict for {pin target} $targets {
    dict set steps $pin 24.0
    dict set added $pin 0
    dict set before $pin [clock_pin_arrival $pin $clock]
  }
  for {set round 0} {$round < 4} {incr round} {
    set inserted 0
    dict for {pin target} $targets {
      set arrival [clock_pin_arrival $pin $clock]
      dict set last $pin $arrival
      set count [expr {int(floor(($target - $arrival) / [dict get $steps $pin] + 0.4))}]
      set count [expr {min($count, 40 - [dict get $added $pin])}]
      for {set i 0} {$i < $count} {incr i} {
        set index [dict get $added $pin]
        set prefix [string map {/ _} $pin]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] \
          -buffer_name ${prefix}_delay$index -net_name ${prefix}_delay_net$index
        dict incr added $pin
        incr inserted
      }
      dict set counts $pin $count
    }
    if {!$inserted} break
    estimate_parasitics -placement
    dict for {pin count} $counts {
      if {$count > 0} {
        set arrival [clock_pin_arrival $pin $clock]
        dict set steps $pin [expr {max(5.0, ($arrival - [dict get $last $pin]) / $count)}]
      }
    }
  }
  dict for {pin target} $targets {
    set arrival [clock_pin_arrival $pin $clock]
    utl::info FLW 735 [format "%s: %.1f ps, %.1f ps after %d delay buffers, target %.1f ps." \
      $pin [dict get $before $pin] $arrival [dict get $added $pin] $target]
    incr total [dict get $added $pin]
  }
  return $total
}

# Brings each tap's registers and each tile's registers to one mean arrival.
proc balance_clock {clock pin_name lib_file} {
  set block [ord::get_db_block]
  set insertion [tile_insertion_delay $lib_file $pin_name]
  estimate_parasitics -placement

  # Each tap's offset from its input to the mean of its registers.
  set offsets {}
  set natural {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      set pin $name/$pin_name
      set arrival [clock_pin_arrival $pin $clock]
      dict set offsets $pin $insertion
      dict set natural $pin [expr {$arrival + $insertion}]
    } elseif {[regexp "^${clock}_tap_\\S+_buffer\$" $name]} {
      set input [clock_pin_arrival $name/A $clock]
      set sum 0.0
      set count 0
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set sinks [list $iterm]
        # Below the tap the tree builder's buffers and the clock gates lead to the registers.
        while {[llength $sinks]} {
          set sink [lindex $sinks 0]
          set sinks [lrange $sinks 1 end]
          set master [[$sink getInst] getMaster]
          set output [[$sink getInst] getFirstOutput]
          if {[$master isSequential] && ![clock_is_gate $master]} {
            set sum [expr {$sum + [clock_pin_arrival [[$sink getInst] getName]/[[$sink getMTerm] getName] $clock]}]
            incr count
          } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
            foreach next [[$output getNet] getITerms] {
              if {![$next isOutputSignal]} { lappend sinks $next }
            }
          }
        }
      }
      set mean [expr {$sum / $count}]
      dict set offsets $name/A [expr {$mean - $input}]
      dict set natural $name/A $mean
      utl::info FLW 737 [format "%s: input %.1f ps, %d registers at %.1f ps." $name $input $count $mean]
    }
  }

  # One buffer in front of every pin first, so that the trunk's loads no longer change as the
  # delay chains grow at the pins' end: a chain at one tile's pin sped up the trunk beyond it.
  dict for {pin offset} $offsets {
    set prefix [string map {/ _} $pin]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] \
      -buffer_name ${prefix}_isolation -net_name ${prefix}_isolation_net
  }
  estimate_parasitics -placement
  set target 0.0
  dict for {pin offset} $offsets {
    set target [expr {max($target, [clock_pin_arrival $pin $clock] + $offset)}]
  }
  utl::info FLW 738 [format "%s: registers' target %.1f ps, tile insertion %.1f ps." $clock $target $insertion]
  set targets [dict map {pin offset} $offsets {expr {$target - $offset}}]
  set buffers [expr {[dict size $offsets] + [delays_to_targets $targets $clock]}]
  utl::info FLW 739 "$clock: $buffers delay buffers."
}

# The name of a buffer in front of a pin, from the pin's name without hierarchy or escapes.
proc clock_buffer_prefix {pin} {
  return [string map {/ _ \\ {} [ _ ] _ . _} $pin]
}

# As delays_to_targets, at several corners. Each round inserts, for every pin, the count that
# brings it closest to its targets at all the balanced corners, from the steps that its last
# count gave, and then times the design once. A buffer is about 24 ps at SS and 12 ps at FF,
# while the trunk's wire delay hardly changes, so with both corners a count is the best
# compromise between them.
proc delays_to_corner_targets {targets clock corners} {
  set total 0
  set added {}
  set default_step {slow 24.0 fast 12.0 typical 17.0}
  dict for {pin -} [dict get $targets [lindex $corners 0]] {
    dict set added $pin 0
    foreach corner $corners {
      dict set steps $pin $corner [dict get $default_step $corner]
      dict set before $pin $corner [clock_pin_arrival $pin $clock $corner]
    }
  }
  for {set round 0} {$round < 4} {incr round} {
    set inserted 0
    dict for {pin -} $added {
      foreach corner $corners {
        dict set last $pin $corner [clock_pin_arrival $pin $clock $corner]
      }
      set best_count 0
      set best_error {}
      for {set count 0} {$count <= 40 - [dict get $added $pin]} {incr count} {
        set error 0.0
        foreach corner $corners {
          set offset [expr {[dict get $targets $corner $pin] - [dict get $last $pin $corner] \
            - $count * [dict get $steps $pin $corner]}]
          set error [expr {max($error, abs($offset))}]
        }
        if {$best_error eq {} || $error < $best_error - 0.5} {
          set best_error $error
          set best_count $count
        }
      }
      for {set i 0} {$i < $best_count} {incr i} {
        set index [dict get $added $pin]
        set prefix [clock_buffer_prefix $pin]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] \
          -buffer_name ${prefix}_delay$index -net_name ${prefix}_delay_net$index
        dict incr added $pin
        incr inserted
      }
      dict set counts $pin $best_count
    }
    if {!$inserted} break
    estimate_parasitics -placement
    dict for {pin count} $counts {
      if {$count > 0} {
        foreach corner $corners {
          set arrival [clock_pin_arrival $pin $clock $corner]
          dict set steps $pin $corner [expr {max(3.0, ($arrival - [dict get $last $pin $corner]) / $count)}]
        }
      }
    }
  }
  dict for {pin count} $added {
    set line "$pin: $count delay buffers"
    foreach corner $corners {
      set arrival [clock_pin_arrival $pin $clock $corner]
      append line [format ", %s %.1f ps to %.1f ps, target %.1f ps" $corner [dict get $before $pin $corner] \
        $arrival [dict get $targets $corner $pin]]
    }
    utl::info FLW 735 "$line."
    incr total $count
  }
  return $total
}

# The planned advance of a pin's registers before the others, in ps, from BLOCK_CLOCK_ADVANCE
# (pairs of a pin pattern and its advance).
proc clock_advance {pin} {
  if {[info exists ::env(BLOCK_CLOCK_ADVANCE)]} {
    foreach {pattern advance} $::env(BLOCK_CLOCK_ADVANCE) {
      if {[string match $pattern $pin]} {
        return $advance
      }
    }
  }
  return 0.0
}

# As balance_clock, at each of the corners that libs names, with the tile's insertion delay
# from that corner's view.
proc balance_clock_corners {clock pin_name libs} {
  set block [ord::get_db_block]
  set corners [dict keys $libs]
  dict for {corner lib_file} $libs {
    dict set insertion $corner [tile_insertion_delay $lib_file $pin_name]
  }
  estimate_parasitics -placement

  # Each tap's offset from its input to the mean of its registers, at each corner.
  set offsets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      foreach corner $corners {
        dict set offsets $corner $name/$pin_name [dict get $insertion $corner]
      }
    } elseif {[regexp "^${clock}_(tap|gates)_\\S+_buffer\$" $name]} {
      set registers [clock_registers_below [[$inst findITerm Y] getNet]]
      foreach corner $corners {
        set input [clock_pin_arrival $name/A $clock $corner]
        set mean [clock_mean_arrival $registers $clock $corner]
        dict set offsets $corner $name/A [expr {$mean - $input}]
        utl::info FLW 737 [format "%s at %s: input %.1f ps, %d registers at %.1f ps." $name $corner $input \
          [llength $registers] $mean]
      }
    }
  }

  # One buffer in front of every pin first, so that the trunk's loads no longer change as the
  # delay chains grow at the pins' end: a chain at one tile's pin sped up the trunk beyond it.
  dict for {pin offset} [dict get $offsets [lindex $corners 0]] {
    set prefix [clock_buffer_prefix $pin]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] \
      -buffer_name ${prefix}_isolation -net_name ${prefix}_isolation_net
  }
  estimate_parasitics -placement
  set targets {}
  foreach corner $corners {
    set target 0.0
    dict for {pin offset} [dict get $offsets $corner] {
      set target [expr {max($target, [clock_pin_arrival $pin $clock $corner] + $offset + [clock_advance $pin])}]
    }
    utl::info FLW 738 [format "%s at %s: registers' target %.1f ps, tile insertion %.1f ps." $clock $corner \
      $target [dict get $insertion $corner]]
    dict set targets $corner [dict map {pin offset} [dict get $offsets $corner] {
      expr {$target - $offset - [clock_advance $pin]}
    }]
  }
  set buffers [expr {[dict size [dict get $offsets [lindex $corners 0]]] + [delays_to_corner_targets $targets $clock $corners]}]

  # GATES OF ONE TAP
  # A gate's registers arrive after its own tree, which is deeper for the hold register's 160
  # flops than for a counter's 32, while a snapshot takes the counters straight into the hold
  # register. Buffers in front of the earlier gates of a tap bring them to its latest.
  estimate_parasitics -placement
  set trims {}
  foreach inst [$block getInsts] {
    if {![regexp "^${clock}_gates_\\S+_buffer\$" [$inst getName]]} continue
    set gates {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend gates [$iterm getInst]
      }
    }
    foreach corner $corners {
      set means {}
      foreach gate $gates {
        dict set means [$gate getName] \
          [clock_mean_arrival [clock_registers_below [[$gate findITerm GCLK] getNet]] $clock $corner]
      }
      set latest [tcl::mathfunc::max {*}[dict values $means]]
      dict for {gate mean} $means {
        dict set trims $corner $gate/CLK [expr {[clock_pin_arrival $gate/CLK $clock $corner] + $latest - $mean}]
      }
    }
  }
  if {[dict size $trims]} {
    incr buffers [delays_to_corner_targets $trims $clock $corners]
  }
  utl::info FLW 739 "$clock: $buffers delay buffers."
}

# The clock pins of the registers below a clock net, through the tree builder's buffers and
# the clock gates.
proc clock_registers_below {net} {
  set registers {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend sinks $iterm }
  }
  while {[llength $sinks]} {
    set sink [lindex $sinks 0]
    set sinks [lrange $sinks 1 end]
    set master [[$sink getInst] getMaster]
    set output [[$sink getInst] getFirstOutput]
    if {[$master isSequential] && ![clock_is_gate $master]} {
      lappend registers [[$sink getInst] getName]/[[$sink getMTerm] getName]
    } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
      foreach next [[$output getNet] getITerms] {
        if {![$next isOutputSignal]} { lappend sinks $next }
      }
    }
  }
  return $registers
}

proc clock_mean_arrival {registers clock corner} {
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [clock_pin_arrival $register $clock $corner]}]
  }
  return [expr {$sum / [llength $registers]}]
}

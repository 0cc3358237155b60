source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] regions.tcl]

# CLOCK AND KIND

# The clock port behind a flop, traced back through buffers, inverters and clock gates. Every
# net on the way is remembered, so a clock tree is walked once.
proc scan_clock_port {inst} {
  global scan_clock_of_net
  set net [[$inst findITerm CLK] getNet]
  set visited {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[info exists scan_clock_of_net($net)]} {
      set port $scan_clock_of_net($net)
      break
    }
    lappend visited $net
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set net [[$cell findITerm $input] getNet]
  }
  if {![info exists port]} {
    utl::error FLW 951 "No clock port found behind [$inst getName]."
  }
  foreach net $visited {
    set scan_clock_of_net($net) $port
  }
  return $port
}

proc scan_is_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_pin_center {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SWAP
# Plain flops outside the synchronizers become SDFHx1. SDFHx1 has QN only, as DFFHQN does,
# so every net keeps its polarity. Until the chains are stitched, SI takes the flop's own D
# net and SE takes scan_en.
proc scan_swap_flops {synchronizers} {
  set block [ord::get_db_block]
  set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFFHQN* $master] || [tile_in_synchronizer [$inst getName] $synchronizers]} continue
    set name [$inst getName]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} [list D [dict get $nets D] SI [dict get $nets D] SE $scan_enable \
        CLK [dict get $nets CLK] QN [dict get $nets QN]] {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    incr swapped
  }
  utl::info FLW 959 "Swapped $swapped flops to [$scan_master getName]."
  return $swapped
}

# ORDER BY LOCATION
# The flops are walked in north-south columns, alternately down and up. An even number of
# columns makes a chain start and end at its north side, next to the scan pins. The column
# width sqrt(3 A / n) balances the column runs against the zigzag inside a column. The
# first column is the one nearer the scan-in pin.
proc scan_serpentine {insts start_x} {
  if {[llength $insts] < 2} {
    return $insts
  }
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [scan_center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set width [expr {max(1, $x_high - $x_low)}]
  set height [expr {max(1, $y_high - $y_low)}]
  set pitch [expr {sqrt(3.0 * $width * $height / [llength $insts])}]
  set columns [expr {max(2, 2 * round($width / $pitch / 2.0))}]
  set from_east [expr {abs($start_x - $x_high) < abs($start_x - $x_low)}]

  set members [dict create]
  foreach inst $insts x $xs y $ys {
    set column [expr {min($columns - 1, int(double($x - $x_low) * $columns / $width))}]
    if {$from_east} {
      set column [expr {$columns - 1 - $column}]
    }
    dict lappend members $column [list $y $inst]
  }

  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    if {![dict exists $members $column]} continue
    set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
    foreach entry [lsort -integer -index 0 $direction [dict get $members $column]] {
      lappend order [lindex $entry 1]
    }
  }
  return $order
}

# Nearest neighbour order from a start point, for flops that lie in no simple shape.
proc scan_nearest {insts start_x start_y} {
  set left {}
  foreach inst $insts {
    lappend left [list {*}[scan_center $inst] $inst]
  }
  set order {}
  set x $start_x
  set y $start_y
  while {[llength $left]} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] x y inst
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}

# Order for flops between two points on a long strip, from x = start_x to x = end_x (dbu).
# Flops between the two are taken in one sweep. Those beyond either end are visited out and
# back from that end, alternately, so that the chain leaves near start_x and ends near end_x.
proc scan_sweep {insts start_x end_x} {
  set low [expr {min($start_x, $end_x)}]
  set high [expr {max($start_x, $end_x)}]
  set west {}
  set middle {}
  set east {}
  foreach inst $insts {
    lassign [scan_center $inst] x y
    if {$x < $low} {
      lappend west [list [expr {$low - $x}] $inst]
    } elseif {$x > $high} {
      lappend east [list [expr {$x - $high}] $inst]
    } else {
      lappend middle [list [expr {abs($x - $start_x)}] $inst]
    }
  }
  set detours [dict create]
  foreach side {west east} {
    set out {}
    set back {}
    set index 0
    foreach entry [lsort -integer -index 0 [set $side]] {
      if {$index % 2 == 0} {
        lappend out [lindex $entry 1]
      } else {
        set back [linsert $back 0 [lindex $entry 1]]
      }
      incr index
    }
    dict set detours $side [concat $out $back]
  }
  set sweep [lmap entry [lsort -integer -index 0 $middle] {lindex $entry 1}]
  if {$start_x <= $end_x} {
    return [concat [dict get $detours west] $sweep [dict get $detours east]]
  }
  return [concat [dict get $detours east] $sweep [dict get $detours west]]
}

# Manhattan length of a chain from its scan-in pin through its flops to its scan-out pin, in um.
proc scan_wire_length {insts in_bterm out_bterm} {
  set points [list [scan_pin_center $in_bterm]]
  foreach inst $insts {
    lappend points [scan_center $inst]
  }
  lappend points [scan_pin_center $out_bterm]
  set length 0
  for {set k 1} {$k < [llength $points]} {incr k} {
    lassign [lindex $points [expr {$k - 1}]] x0 y0
    lassign [lindex $points $k] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# STITCH
# SI of each flop takes the QN net of the one before, so every flop inverts and a chain of
# odd length inverts the pattern. Returns the QN net of the last flop.
proc scan_link {insts si_net} {
  set block [ord::get_db_block]
  foreach inst $insts {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $si_net
    set qn [$inst findITerm QN]
    set si_net [$qn getNet]
    if {$si_net eq "NULL"} {
      set si_net [odb::dbNet_create $block [$inst getName]_scan]
      $qn connect $si_net
    }
  }
  return $si_net
}

# A buffer beside the last flop, in its region, drives the rest of the way to scan-out, so
# the port's load stays off the functional net of that flop.
proc scan_tail_buffer {last from_net to_net name} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  [$buffer findITerm A] connect $from_net
  [$buffer findITerm Y] connect $to_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  set group [$last getGroup]
  if {$group ne "NULL"} {
    $group addInst $buffer
  }
}

# Chains as read by the shift simulation and by the level above.
proc scan_write_chains {file rows} {
  set out [open $file w]
  puts $out "chain,kind,length,inverts,scan_in,scan_out"
  foreach row $rows {
    puts $out [join $row ,]
  }
  close $out
  utl::info FLW 953 "Wrote [llength $rows] scan chains to $file."
}

proc scan_read_chains {file} {
  set in [open $file]
  set lines [lrange [split [string trim [read $in]] \n] 1 end]
  close $in
  set chains [dict create]
  foreach line $lines {
    lassign [split $line ,] chain kind length
    dict set chains $chain [list $kind $length]
  }
  return $chains
}

# CLOCK GROUPS
# The flops behind one clock gate follow each other in a chain, each group where its first
# flop falls in the location order, so that only the hops into and out of a group cross
# between gated clocks, whose skew would otherwise need hold buffers on scan inputs. The
# largest group, the ungated flops where there are any, keeps the location order. Both levels
# order their chains so. In the gated tile this took the hold buffers after the clock tree from
# 1,998 to 1,800 (692 to 491 endpoints) for 2.6% more wire at global route; in release 1.0's
# tile each chain has one clock net, and the order stays the location order.
proc scan_group_by_clock {insts} {
  set groups [dict create]
  foreach inst $insts {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 \
    [concat {*}[dict map {net members} $groups {llength $members}]]] 0]
  utl::info FLW 960 "[llength $insts] flops in [dict size $groups] clock groups, [llength [dict get $groups $largest]] on $largest."
  set order {}
  set placed [dict create]
  foreach inst $insts {
    set net [[[$inst findITerm CLK] getNet] getName]
    if {$net eq $largest} {
      lappend order $inst
    } elseif {![dict exists $placed $net]} {
      dict set placed $net 1
      lappend order {*}[dict get $groups $net]
    }
  }
  return $order
}

# TILE
# Four chains of one domain and one clock each. The switched flops are split between chains
# 0 and 1 by x in the given ratio, chain 0 nearer the scan pins, so that the block can pack
# the sixteen switched tile chains of eight tiles evenly into its own chains.
proc tile_stitch_scan {chain_file {split {1 4}} {switched_units {u_rx_input u_lane_partial u_combine_tree u_channel_state u_frame_check u_rx_output}}} {
  set block [ord::get_db_block]
  set synchronizers [tile_synchronizer_paths $::env(RESULTS_DIR)/1_2_yosys.v]

  set kinds [dict create VDD_RX/clk {} VDD/clk {} VDD/pclk {}]
  foreach inst [$block getInsts] {
    if {![scan_is_flop $inst]} continue
    set name [$inst getName]
    if {[tile_in_synchronizer $name $synchronizers]} {
      utl::error FLW 954 "$name is a synchronizer stage and must not be scanned."
    }
    set domain VDD
    foreach unit $switched_units {
      if {[string first $unit/ $name] == 0} {
        set domain VDD_RX
      }
    }
    if {($domain eq "VDD_RX") != ([tile_region_of $inst] eq "VDD_RX")} {
      utl::error FLW 955 "$name belongs to $domain but is placed in region '[tile_region_of $inst]'."
    }
    set kind $domain/[scan_clock_port $inst]
    if {![dict exists $kinds $kind]} {
      utl::error FLW 956 "$name is of kind $kind, which has no chain."
    }
    dict lappend kinds $kind $inst
  }

  # Switched flops, east part first
  set switched {}
  foreach inst [dict get $kinds VDD_RX/clk] {
    lappend switched [list [lindex [scan_center $inst] 0] $inst]
  }
  set switched [lmap entry [lsort -integer -index 0 -decreasing $switched] {lindex $entry 1}]
  lassign $split first second
  set count [expr {round(double([llength $switched]) * $first / ($first + $second))}]
  set members [list \
    0 [lrange $switched 0 [expr {$count - 1}]] \
    1 [lrange $switched $count end] \
    2 [dict get $kinds VDD/clk] \
    3 [dict get $kinds VDD/pclk]]
  set labels {0 VDD_RX/clk 1 VDD_RX/clk 2 VDD/clk 3 VDD/pclk}

  set rows {}
  foreach {chain insts} $members {
    if {![llength $insts]} {
      utl::error FLW 957 "Scan chain $chain has no flops."
    }
    set in_bterm [$block findBTerm scan_in\[$chain\]]
    set out_bterm [$block findBTerm scan_out\[$chain\]]
    set order [scan_group_by_clock [scan_serpentine $insts [lindex [scan_pin_center $in_bterm] 0]]]
    set tail [scan_link $order [$in_bterm getNet]]

    # The RTL ties scan-out low until the chain reaches it.
    set port_net [$out_bterm getNet]
    foreach iterm [$port_net getITerms] {
      set cell [$iterm getInst]
      if {![string match TIE* [[$cell getMaster] getName]]} {
        utl::error FLW 952 "[$out_bterm getName] is driven by [$cell getName], not a tie cell, so the chains are stitched already."
      }
      odb::dbInst_destroy $cell
    }
    scan_tail_buffer [lindex $order end] $tail $port_net scan_out_buffer$chain

    set length [llength $order]
    set wire [format %.0f [scan_wire_length $order $in_bterm $out_bterm]]
    lappend rows [list $chain [dict get $labels $chain] $length [expr {$length % 2}] \
      [$in_bterm getName] [$out_bterm getName]]
    utl::info FLW 958 "Scan chain $chain ([dict get $labels $chain]): $length flops, about $wire um, from [[lindex $order 0] getName] to [[lindex $order end] getName]."
  }
  scan_write_chains $chain_file $rows
}

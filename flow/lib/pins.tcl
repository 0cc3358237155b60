# EDGE PINS

# Ports named by glob patterns, in the order of the patterns and then by bit.
proc tile_bterms {args} {
  set block [ord::get_db_block]
  set found {}
  foreach pattern $args {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        lappend matched [list $bit $bterm]
      }
    }
    if {![llength $matched]} {
      utl::error FLW 911 "No port matches $pattern."
    }
    foreach entry [lsort -integer -index 0 $matched] {
      lappend found [lindex $entry 1]
    }
  }
  return $found
}

# Place ports along one die edge between low and high (um, along the edge), dealt in turn
# to the given layers. Each layer spreads its share evenly over the whole span on its own
# tracks, so neighbours on a layer are at least one track apart. keepout maps a layer to
# intervals (um, along the edge) whose tracks take no pin.
proc tile_place_edge_pins {bterms edge layer_names low high {keepout {}}} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set low [expr {round($low * $units)}]
  set high [expr {round($high * $units)}]

  set count [llength $layer_names]
  for {set i 0} {$i < $count} {incr i} {
    set share {}
    for {set k $i} {$k < [llength $bterms]} {incr k $count} {
      lappend share [lindex $bterms $k]
    }
    set layer [$tech findLayer [lindex $layer_names $i]]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
    set slots [lmap track $tracks {expr {$track >= $low && $track <= $high ? $track : [continue]}}]
    if {[dict exists $keepout [$layer getName]]} {
      foreach interval [dict get $keepout [$layer getName]] {
        lassign $interval from to
        set from [expr {round($from * $units)}]
        set to [expr {round($to * $units)}]
        set slots [lmap track $slots {expr {$track >= $from && $track <= $to ? [continue] : $track}}]
      }
    }
    set pins [llength $share]
    set free [llength $slots]
    if {$pins > $free} {
      utl::error FLW 912 "$pins pins need more than the $free [$layer getName] tracks on the $edge edge."
    }

    set width [$layer getWidth]
    set depth [expr {max(4 * $width, round(0.2 * $units))}]
    set half [expr {$width / 2}]
    for {set pin 0} {$pin < $pins} {incr pin} {
      set bterm [lindex $share $pin]
      set slot [expr {$pins == 1 ? $free / 2 : round(double($pin) * ($free - 1) / ($pins - 1))}]
      set track [lindex $slots $slot]
      switch $edge {
        north {set box [list [expr {$track - $half}] [expr {[$die yMax] - $depth}] [expr {$track + $half}] [$die yMax]]}
        south {set box [list [expr {$track - $half}] [$die yMin] [expr {$track + $half}] [expr {[$die yMin] + $depth}]]}
        west {set box [list [$die xMin] [expr {$track - $half}] [expr {[$die xMin] + $depth}] [expr {$track + $half}]]}
        east {set box [list [expr {[$die xMax] - $depth}] [expr {$track - $half}] [$die xMax] [expr {$track + $half}]]}
      }
      foreach old [$bterm getBPins] {
        odb::dbBPin_destroy $old
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer {*}$box
      $bpin setPlacementStatus FIRM
    }
  }
}

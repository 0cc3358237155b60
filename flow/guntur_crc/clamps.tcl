# SCAN CHAIN CLAMPS BESIDE THEIR TILE PINS
# Each tile drives scan_out[0] and scan_out[1] from its switched chains, and the block's power
# intent (iso_rx_scan) isolates both pins at u_scan_clamp, a kit AND gate in the always-on
# domain. Between a switched pin and its clamp nothing may stand, since an always-on cell
# there would take an input that floats in standby. Before global placement each clamp is
# therefore fixed on the free site nearest to the pin that drives it, and the net from the
# pin to the clamp is marked dont_touch, so that no repair or buffering at any later stage
# puts a cell on it. Sourced from place.tcl when BLOCK_ISOLATION_CLAMPS is 1.

# The tile outputs that are driven from the switched supply, as the tile's power intent
# states them
proc switched_tile_outputs {} {
  set upf [file join [file dirname [info script]] .. .. upf crc_tile.upf]
  set channel [open $upf]
  set text [read $channel]
  close $channel
  if {![regexp {set_port_attributes\s+-ports\s+\{([^\}]*)\}\s+-driver_supply\s+SS_RX} $text -> ports]} {
    utl::error FLW 820 "No switched outputs (set_port_attributes -driver_supply SS_RX) in $upf."
  }
  return $ports
}
set ::clamp_switched_ports [switched_tile_outputs]

# Largest distance in um from a switched pin's centre to its clamp's centre
set ::clamp_distance_max 5.0

proc box_overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Boxes that a fixed clamp may not overlap: fixed cells, blocks and placement blockages
# within the search window around (x, y)
proc clamp_obstacles {x y window} {
  set block [ord::get_db_block]
  set area [list [expr {$x - $window}] [expr {$y - $window}] [expr {$x + $window}] [expr {$y + $window}]]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    set b [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[box_overlaps $b $area]} {
      lappend boxes $b
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# The free site nearest to (x, y) for a cell of master, within the distance limit, as
# {distance x y orientation}, or {} where there is none
proc clamp_site {master x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($::clamp_distance_max * $dbu)}]
  set width [$master getWidth]
  set height [$master getHeight]
  set obstacles [clamp_obstacles $x $y [expr {2 * $limit}]]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set cy [expr {[$box yMin] + $height / 2}]
    if {abs($cy - $y) > $limit} continue
    set site [[$row getSite] getWidth]
    set step [$row getSpacing]
    set origin [lindex [$row getOrigin] 0]
    set first [expr {max(0, int(floor(double($x - $limit - $width / 2 - $origin) / $step)))}]
    set last [expr {min([$row getSiteCount] - $width / $site, int(ceil(double($x + $limit - $origin) / $step)))}]
    for {set k $first} {$k <= $last} {incr k} {
      set x0 [expr {$origin + $k * $step}]
      set cell [list $x0 [$box yMin] [expr {$x0 + $width}] [expr {[$box yMin] + $height}]]
      if {[lindex $cell 2] > [$box xMax]} break
      set distance [expr {abs($x0 + $width / 2 - $x) + abs($cy - $y)}]
      if {$distance > $limit || ([llength $best] && $distance >= [lindex $best 0])} continue
      set free 1
      foreach obstacle $obstacles {
        if {[box_overlaps $cell $obstacle]} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $distance $x0 [$box yMin] [$row getOrient]]
      }
    }
  }
  return $best
}

proc place_scan_clamps {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set placed 0
  set kept 0
  foreach tile [lsort -dictionary [lmap inst [$block getInsts] {
      expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] {
    set tile [$block findInst $tile]
    foreach port $::clamp_switched_ports {
      set pin [$tile findITerm $port]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        utl::error FLW 821 "[$tile getName]/$port is missing or unconnected."
      }
      set net [$pin getNet]
      set loads [lmap iterm [$net getITerms] {expr {$iterm eq $pin ? [continue] : $iterm}}]
      if {[llength [$net getBTerms]] || [llength $loads] != 1 \
          || [[lindex $loads 0] getIoType] ne "INPUT" \
          || ![string match u_scan_clamp/* [[[lindex $loads 0] getInst] getName]]} {
        utl::error FLW 822 "[$tile getName]/$port does not drive one u_scan_clamp gate alone."
      }
      set clamp [[lindex $loads 0] getInst]
      $net setDoNotTouch 1
      if {[$clamp isFixed]} {
        incr kept
        continue
      }
      set box [$pin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set site [clamp_site [$clamp getMaster] $x $y]
      if {![llength $site]} {
        utl::error FLW 823 "No free site within $::clamp_distance_max um of [$tile getName]/$port."
      }
      lassign $site distance x0 y0 orient
      $clamp setOrient $orient
      $clamp setLocation $x0 $y0
      $clamp setPlacementStatus FIRM
      utl::info FLW 824 [format "%s fixed %.2f um from %s/%s; net %s dont_touch." [$clamp getName] \
        [expr {double($distance) / $dbu}] [$tile getName] $port [$net getName]]
      incr placed
    }
  }
  utl::info FLW 825 "Scan clamps beside their switched tile pins: $placed fixed now, $kept fixed before."
}

place_scan_clamps

source $::env(TILE_LIB)/regions.tcl
set block [ord::get_db_block]

# STRAPS ACROSS THE GAP
# pdngen builds each domain's grid apart, so the band's VDD and VSS straps stop short of the
# switched region's straps of the same net at the same x. Each pair is joined on M5.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set swire [lindex [$net getSWires] 0]
  set straps {}
  foreach swire_each [$net getSWires] {
    foreach box [$swire_each getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getTechLayer]]
      }
    }
  }
  set joined 0
  foreach upper $straps {
    lassign $upper x1 y1 x2 y2 layer
    set below {}
    foreach lower $straps {
      if {[lindex $lower 0] == $x1 && [lindex $lower 2] == $x2 && [lindex $lower 3] < $y1} {
        lappend below [lindex $lower 3]
      }
    }
    if {[llength $below]} {
      odb::dbSBox_create $swire $layer $x1 [tcl::mathfunc::max {*}$below] $x2 $y1 STRIPE
      incr joined
    }
  }
  utl::info FLW 941 "Joined $joined $name straps across the region gap."
}

# TOP RAIL OF THE SWITCHED REGION
# With the band's VSS straps standing over the switched region's, pdngen leaves the VSS
# rail on the region's upper edge without vias to them. Each strap gets the via stack of the
# VSS rail below, moved up to that rail.
set region_top [[lindex [[$block findRegion VDD_RX] getBoundaries] 0] yMax]
set rail_pitch [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set vss [$block findNet VSS]
set below {}
set present {}
foreach swire [$vss getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] || ![string match VIA* [[$box getBlockVia] getName]]} continue
    lassign [$box getViaXY] x y
    if {$y == $region_top - $rail_pitch} {
      lappend below [list $swire [$box getBlockVia] $x $y]
    } elseif {$y == $region_top} {
      dict set present [[$box getBlockVia] getName],$x 1
    }
  }
}
set added 0
foreach entry $below {
  lassign $entry swire via x y
  if {[dict exists $present [$via getName],$x]} continue
  odb::dbSBox_create $swire $via $x $region_top STRIPE
  incr added
}
utl::info FLW 942 "Added $added vias on the VSS rail at the switched region's upper edge."

# GAP ROWS
# The gap below the band gets its rows back, without rails. They stay empty, since every
# cell belongs to one of the two regions, but the legalizer needs rows without a break in
# their numbering (DPL-0008 on the top rows otherwise).
set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
set band_bottom [[lindex [[$block findRegion ALWAYS_ON] getBoundaries] 0] yMin]
set row [lindex $rows 0]
foreach next [lrange $rows 1 end] {
  if {[[$next getBBox] yMin] >= $band_bottom} break
  set row $next
}
set site [$row getSite]
set y [[$row getBBox] yMax]
set orient [$row getOrient]
while {$y < $band_bottom} {
  set orient [expr {$orient eq "R0" ? "MX" : "R0"}]
  odb::dbRow_create $block GAP_$y $site [[$row getBBox] xMin] $y $orient HORIZONTAL [$row getSiteCount] [$site getWidth]
  set y [expr {$y + [$site getHeight]}]
}

tile_connect_supplies
tile_check_supplies

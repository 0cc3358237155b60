set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# TILES
# Port 0 is the west tile. The eight copies sit in one row on a pitch that keeps the channels
# at most TILE_CHANNEL_MAX wide.
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_tile(\d+)$} [$inst getName] -> port]} {
    dict set tiles $port $inst
  }
}
if {[lsort -integer [dict keys $tiles]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 701 "Expected tiles u_tile0 to u_tile7, found [dict size $tiles]."
}

lassign $::env(TILE_ORIGIN) tile_x tile_y
dict for {port inst} $tiles {
  place_macro -macro_name [$inst getName] -orientation R0 \
    -location [list [expr {$tile_x + $port * $::env(TILE_PITCH)}] $tile_y]
  $inst setPlacementStatus FIRM
}

set west_tile [dict get $tiles 0]
set east_tile [dict get $tiles 7]
set tile_box [$west_tile getBBox]
set tile_top [$tile_box yMax]
set tile_bottom [$tile_box yMin]

# EDGE COLUMNS
# Each edge register is found from the bus port it serves, and all cells under the same
# hierarchy go into a column as tall as the tile.
proc hierarchy_of {inst} {
  set name [$inst getName]
  set cut [string last / $name]
  if {$cut < 0} {
    utl::error FLW 702 "Edge register $name is not inside a kept module."
  }
  return [string range $name 0 [expr {$cut - 1}]]
}

proc edge_register {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      return [hierarchy_of [$iterm getInst]]
    }
  }
  utl::error FLW 703 "No register found on $port_name."
}

set column [expr {round($::env(EDGE_COLUMN_WIDTH) * $dbu)}]
set columns [list \
  edge_west [edge_register {pt_in_data[0]}] [$core xMin] [expr {[$core xMin] + $column}] \
  edge_east [edge_register {pt_out_data[0]}] [expr {[$core xMax] - $column}] [$core xMax]]

foreach {name hierarchy x0 x1} $columns {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $tile_bottom $x1 $tile_top
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[string first "$hierarchy/" [$inst getName]] == 0} {
      $group addInst $inst
      incr count
    }
  }
  utl::info FLW 704 "Column $name holds $count cells of $hierarchy."
}

# PINS
# Line inputs sit straight below their tile pin and packet buffer outputs straight above it,
# on the tile pin's layer, and so do the scan inputs above the tile that each chain enters and
# the scan outputs above the tile that it leaves: from the middle of the edge, functional
# mode's budget left 150 ps too little for the wire, and scan_out[6] missed by 260 ps. The bus pins take the height and layer of the tile's own.
proc pin_layer {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      return [[$box getTechLayer] getName]
    }
  }
}

proc pin_size {layer vertical} {
  set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  return [expr {$vertical ? [list $width 0.3] : [list 0.3 $width]}]
}

# The tile pin that ends a scan output's chain, back through its clamp and buffers.
proc tile_pin_before {bterm} {
  set net [$bterm getNet]
  for {set step 0} {$step < 8} {incr step} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} { return $driver }
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  utl::error FLW 706 "[$bterm getName] comes from no tile."
}

proc tile_pin_of {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  utl::error FLW 705 "[$bterm getName] reaches no tile."
}

proc place_on_edge {bterm iterm edge} {
  set layer [pin_layer $iterm]
  set box [$iterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  switch $edge {
    south { set location [list [microns [$box xCenter]] [microns [$die yMin]]] }
    north { set location [list [microns [$box xCenter]] [microns [$die yMax]]] }
    west  { set location [list [microns [$die xMin]] [microns [$box yCenter]]] }
    east  { set location [list [microns [$die xMax]] [microns [$box yCenter]]] }
  }
  place_pin -pin_name [$bterm getName] -layer $layer -location $location \
    -pin_size [pin_size $layer [expr {$edge in {south north}}]] -force_to_die_boundary
}

set middle {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  switch -glob $name {
    rx_*     { place_on_edge $bterm [tile_pin_of $bterm] south }
    pb_*     { place_on_edge $bterm [tile_pin_of $bterm] north }
    pt_in_*  { place_on_edge $bterm [$west_tile findITerm $name] west }
    pt_out_* { place_on_edge $bterm [$east_tile findITerm $name] east }
    scan_in* { place_on_edge $bterm [tile_pin_of $bterm] north }
    scan_out* { place_on_edge $bterm [tile_pin_before $bterm] north }
    default  { lappend middle $name }
  }
}

# Control, APB, power and scan pins spread out from the middle of the north edge on M7, two
# tracks apart, with the clock at the centre.
set middle [linsert [lsearch -all -inline -not -exact [lsort -dictionary $middle] clk] \
  [expr {[llength $middle] / 2}] clk]
set track [microns [[[ord::get_db_tech] findLayer M7] getPitch]]
set centre [expr {[microns [expr {([$die xMin] + [$die xMax]) / 2}]]}]
set start [expr {$centre - ([llength $middle] / 2) * 2 * $track}]
set index 0
foreach name $middle {
  place_pin -pin_name $name -layer M7 -pin_size [pin_size M7 1] -force_to_die_boundary \
    -location [list [expr {$start + $index * 2 * $track}] [microns [$die yMax]]]
  incr index
}

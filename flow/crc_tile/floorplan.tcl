source $::env(TILE_LIB)/regions.tcl
source $::env(TILE_LIB)/pins.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# REGIONS
# The always-on band spans the north edge. Its height is a whole number of row pairs, so
# that its lower edge is a VSS rail. One row pair below it is left without rows: pdngen
# cannot join two domains' rails on a shared edge (PDN-0179), and the gap keeps the
# switched region's top rail apart from the band's.
set pair [expr {2 * $row_height}]
set band_height [expr {round($::env(TILE_BAND_HEIGHT) * $units / $pair) * $pair}]
set band_bottom [expr {[$core yMax] - $band_height}]
set switched_top [expr {$band_bottom - $pair}]
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$y >= $switched_top && $y < $band_bottom} {
    odb::dbRow_destroy $row
  }
}

set switched_region [odb::dbRegion_create $block VDD_RX]
odb::dbBox_create $switched_region [$core xMin] [$core yMin] [$core xMax] $switched_top
$switched_region setRegionType EXCLUSIVE
set switched [odb::dbGroup_create $switched_region VDD_RX]

set band_region [odb::dbRegion_create $block ALWAYS_ON]
odb::dbBox_create $band_region [$core xMin] $band_bottom [$core xMax] [$core yMax]
$band_region setRegionType EXCLUSIVE
set band [odb::dbGroup_create $band_region ALWAYS_ON]

# The datapath units run on VDD_RX, and everything else stays in the band.
set switched_units {u_rx_input u_lane_partial u_combine_tree u_channel_state u_frame_check u_rx_output}
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] /] 0]
  if {$unit in $switched_units} {
    $switched addInst $inst
  } else {
    $band addInst $inst
  }
}
utl::info FLW 931 "[llength [$switched getInsts]] cells in VDD_RX and [llength [$band getInsts]] in ALWAYS_ON."

# PINS
set width [expr {double([$die dx]) / $units}]
set height [expr {double([$die dy]) / $units}]
set margin [expr {double([$core xMin] - [$die xMin]) / $units}]

# Line inputs along the south edge in lane order, lane 0 at the west, with the word's
# valid and channel between lanes 3 and 4.
proc lane_ports {prefix lane ports} {
  set names {}
  foreach port $ports {
    if {$port eq "${prefix}data"} {
      for {set bit 0} {$bit < 8} {incr bit} {
        lappend names "${prefix}data\\\[[expr {8 * $lane + $bit}]\\\]"
      }
    } else {
      lappend names "$port\\\[$lane\\\]"
    }
  }
  return $names
}

proc lane_order {prefix ports word_ports} {
  set patterns {}
  for {set lane 0} {$lane < 8} {incr lane} {
    if {$lane == 4} {
      lappend patterns {*}$word_ports
    }
    lappend patterns {*}[lane_ports $prefix $lane $ports]
  }
  return [tile_bterms {*}$patterns]
}

set rx_ports [lane_order rx_ {rx_data rx_lane_valid rx_sof rx_eof} {rx_valid rx_chan*}]
tile_place_edge_pins $rx_ports south M5 $margin [expr {$width - $margin}]

# North edge: APB and its clock at the west, the packet buffer outputs in lane order with
# clk in their middle, then the sequencer, reset and scan ports at the east.
set pb_ports [lane_order pb_ {pb_data pb_lane_valid pb_sof pb_eof pb_fcs_err pb_len_err pb_frame_err} \
  {pb_valid pb_chan* pb_abort clk}]
set apb_ports [tile_bterms pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr]
set control_ports [tile_bterms rst_n pwr_* scan_en test_mode scan_in* scan_out*]

set apb_end [expr {0.22 * $width}]
set control_start [expr {0.86 * $width}]
tile_place_edge_pins $apb_ports north M5 $margin $apb_end
tile_place_edge_pins $pb_ports north M5 [expr {$apb_end + 1}] [expr {$control_start - 1}]
tile_place_edge_pins $control_ports north M5 $control_start [expr {$width - $margin}]

# Pass-through bus over the north end of the west and east edges, shared between M4 and M6.
# Bit n enters and leaves at the same height on the same layer. M6 pins keep clear of the
# power straps' tracks, which run across the whole tile.
set span_top [expr {$height - $margin}]
set span_bottom [expr {$span_top - $::env(TILE_PIN_SPAN)}]
set strap_clearance [expr {$::env(TILE_M6_WIDTH) / 2 + 0.1}]
set strap_tracks {}
foreach offset $::env(TILE_M6_OFFSETS) {
  for {set centre [expr {$margin + $offset}]} {$centre < $height} {set centre [expr {$centre + $::env(TILE_M6_PITCH)}]} {
    lappend strap_tracks [list [expr {$centre - $strap_clearance}] [expr {$centre + $strap_clearance}]]
  }
}
tile_place_edge_pins [tile_bterms pt_in_valid pt_in_data*] west {M4 M6} $span_bottom $span_top [dict create M6 $strap_tracks]
tile_place_edge_pins [tile_bterms pt_out_valid pt_out_data*] east {M4 M6} $span_bottom $span_top [dict create M6 $strap_tracks]

set unplaced [lmap bterm [$block getBTerms] {expr {[llength [$bterm getBPins]] ? [continue] : [$bterm getName]}}]
if {[llength $unplaced]} {
  utl::error FLW 932 "Ports without a pin: $unplaced"
}

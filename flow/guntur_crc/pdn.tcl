# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_RX -inst_pattern {^u_tile[0-7]$} -pin_pattern {^VDD_RX$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_RX

# BLOCK GRID
# Rails and M5 straps feed the block's own cells in the strip, the edge columns and the
# channels. M6 straps cross them over the full height, except where the pass-through bus
# crosses the channels on M6, M7 straps run north to south over the whole block, densest over
# the tiles, and M8 and M9 carry all three supplies in groups of three straps, so that every
# bump finds straps of its own net under its pad. Each layer meets the next at right angles: a
# via stack from M5 straight to M8 left M6 pads wider than 640 nm and V7 cuts without enclosure
# on the 120 nm M5 straps.
define_pdn_grid -name block -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.5 \
  -nets {VDD VSS}

# M6 KEEP-OUTS
# The bus crosses each channel on M6 at the tiles' pass-through pin span, and its block pins
# stand on M4 and M6 at the west and east edges. Obstructions over the channels there, and
# within 4.5 um of either edge, cut the M6 straps, so that the edge columns still get M6 over
# their full height. bumps.tcl removes them once the grid is built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
  }
}
set tiles [lsort -integer -index 0 $tiles]
set tile_top [expr {[lindex $tiles 0 2] / double($dbu)}]
set pin_span_bottom [expr {$tile_top - 34.0}]
set keepout_y0 [expr {round($pin_span_bottom * $dbu)}]
set keepout_y1 [expr {round(($tile_top + 1.0) * $dbu)}]
set die [$block getDieArea]
set edge_keepout [expr {round(4.5 * $dbu)}]
set keepouts [list [$die xMin] [expr {[$die xMin] + $edge_keepout}] \
  [expr {[$die xMax] - $edge_keepout}] [$die xMax]]
set west_column [lindex [[$block findRegion edge_west] getBoundaries] 0]
set east_column [lindex [[$block findRegion edge_east] getBoundaries] 0]
set channel_x0 [$west_column xMax]
foreach tile $tiles {
  lappend keepouts $channel_x0 [lindex $tile 0]
  set channel_x0 [lindex $tile 1]
}
lappend keepouts $channel_x0 [$east_column xMin]
set m6 [[ord::get_db_tech] findLayer M6]
foreach {x0 x1} $keepouts {
  odb::dbObstruction_create $block $m6 $x0 $keepout_y0 $x1 $keepout_y1
}

# M6 straps from the south rows to the tiles' top, and denser over the strip
set south_pairs [expr {int(($tile_top - $core_y - 1.0) / 5.4)}]
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.5 \
  -nets {VDD VSS} -number_of_straps $south_pairs
set strip_offset [expr {round(($tile_top + 1.6 - $core_y) / 0.032) * 0.032}]
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16 \
  -offset $strip_offset -nets {VDD VSS} -number_of_straps 6

add_pdn_stripe -grid block -layer M7 -width 0.288 -spacing 0.5 -pitch 2.56 -offset 0.5 \
  -nets {VDD_RX VSS VDD} -snap_to_grid
add_pdn_stripe -grid block -layer M8 -width 1.6 -spacing 1.0 -pitch 7.8 -offset 2.6 \
  -nets {VDD_RX VSS VDD} -extend_to_boundary
# The rows under the tiles, which hold the line input buffers, are too low for a wide
# group, so a narrow VDD and VSS pair on M8 feeds them.
add_pdn_stripe -grid block -layer M8 -width 0.5 -spacing 0.5 -pitch 50 -offset 0.1 \
  -nets {VDD VSS} -number_of_straps 1 -extend_to_boundary
add_pdn_stripe -grid block -layer M9 -width 1.6 -spacing 1.0 -pitch 7.8 -offset 0.8 \
  -nets {VDD_RX VSS VDD} -extend_to_boundary

add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid block -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# TILE GRID
# Over the tiles the M7 straps are as dense as the deck allows, since the block routes no
# signal there and each tile's current reaches its M6 pins through them. V6 arrays need the
# wider cut pitch, since the default arrays break the deck's cut spacing.
define_pdn_grid -macro -name tiles -cells crc_tile -voltage_domains CORE -halo {1 1 1 1} \
  -grid_over_boundary

add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 0.096 -pitch 1.92 -offset 0.5 \
  -nets {VDD_RX VSS VDD} -snap_to_grid

add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8} -cut_pitch 0.078

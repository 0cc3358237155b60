source $::env(TILE_LIB)/scan.tcl

# CORE SIZE
# The core is sized for the cells as they will be after the scan swap, which grows each flop
# to SDFHx1.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight]}]
set scan_flops [tile_scan_candidates [tile_synchronizer_paths $::env(RESULTS_DIR)/1_2_yosys.v]]

set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
foreach inst $scan_flops {
  set master [$inst getMaster]
  set area [expr {$area + $scan_area - [$master getWidth] * [$master getHeight]}]
}
set area [expr {double($area) / $units / $units}]

# Near-square, with an even number of rows so that the band's lower edge lies on a VSS rail.
set site [$scan_master getSite]
set site_width [expr {double([$site getWidth]) / $units}]
set row_height [expr {double([$site getHeight]) / $units}]
set side [expr {sqrt($area / ($::env(TILE_UTILIZATION) / 100.0))}]
set core_width [expr {ceil($side / $site_width) * $site_width}]
set core_height [expr {2 * ceil($side / $row_height / 2) * $row_height}]

# A margin of four rows on every side, a whole number of sites, keeps pins clear of the rails.
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# A later layout keeps the released outline, so that the block's floorplan and the tile's
# pins stay as they were.
if {[info exists ::env(TILE_OUTLINE)]} {
  lassign $::env(TILE_OUTLINE) die_width die_height
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
}
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)
utl::info FLW 924 [format "Cells after scan swap %.1f um2 (%d flops swapped), core %.3f x %.3f um (%.1f%%), die %.3f x %.3f um." \
  $area [llength $scan_flops] $core_width $core_height [expr {100.0 * $area / $core_width / $core_height}] $die_width $die_height]

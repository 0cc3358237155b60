# SLEW
# Long strip nets on repair buffers (the APB write data to the eastern tiles, 280 um on a
# BUFx3) met the slew limit on the global route's estimate and missed it by up to 80 ps at SS
# once extracted, so the design is repaired again with a margin.
source [file join [file dirname [info script]] place.tcl]
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 10 -verbose
detailed_placement
global_route -end_incremental

# TIMING REPAIR
# With BLOCK_REPAIR_AT_GRT the flow's own repair at this stage is skipped, and setup and hold
# are repaired here on the global route's parasitics, with the kit's delay cells for hold.
if {[info exists ::env(BLOCK_REPAIR_AT_GRT)]} {
  unset_dont_use [get_lib_cells */HB*]
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_timing_helper
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# STRIP CUTS
# The north strip is the only east-west corridor. Count the nets whose guides on the
# horizontal layers cross a cut at the middle of each tile and of each channel, against the
# tracks of the strip.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set tiles [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]]
set strip_bottom [[[$block findInst [lindex $tiles 0]] getBBox] yMax]
set strip_top [[$block getCoreArea] yMax]

set cuts {}
set previous ""
foreach name $tiles {
  set box [[$block findInst $name] getBBox]
  if {$previous ne ""} {
    lappend cuts "channel $previous-$name" [expr {($previous_edge + [$box xMin]) / 2}]
  }
  lappend cuts "over $name" [expr {([$box xMin] + [$box xMax]) / 2}]
  set previous $name
  set previous_edge [$box xMax]
}

set layers {M2 M4 M6}
set crossing [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set box [$guide getBox]
    if {$layer ni $layers || [$box yMin] < $strip_bottom || [$box yMax] > $strip_top} {
      continue
    }
    foreach {cut x} $cuts {
      if {[$box xMin] < $x && [$box xMax] > $x} {
        dict set crossing $cut $layer [$net getName] 1
      }
    }
  }
}

set out [open $::env(REPORTS_DIR)/5_1_grt_strip.rpt w]
puts $out [format "strip %.2f um high, from y %.2f to %.2f um" \
  [expr {double($strip_top - $strip_bottom) / $dbu}] [expr {double($strip_bottom) / $dbu}] \
  [expr {double($strip_top) / $dbu}]]
foreach {cut x} $cuts {
  set line [format "%-22s x %7.2f" $cut [expr {double($x) / $dbu}]]
  foreach layer $layers {
    set tracks [expr {($strip_top - $strip_bottom) / [[$tech findLayer $layer] getPitch]}]
    set nets [expr {[dict exists $crossing $cut $layer] ? [dict size [dict get $crossing $cut $layer]] : 0}]
    append line [format "  %s %4d / %4d" $layer $nets $tracks]
  }
  puts $out $line
}
close $out

# TIMING
proc nanoseconds {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

set timing [open $::env(REPORTS_DIR)/5_1_grt_timing.rpt w]
puts $timing "setup WNS [nanoseconds [sta::worst_slack_cmd max]] ns, TNS [nanoseconds [sta::total_negative_slack_cmd max]] ns"
puts $timing "hold WNS [nanoseconds [sta::worst_slack_cmd min]] ns, TNS [nanoseconds [sta::total_negative_slack_cmd min]] ns"
close $timing
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  > $::env(REPORTS_DIR)/5_1_grt_hold.rpt

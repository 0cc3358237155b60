# DRIVERS WITHOUT PARASITICS
# The drivers that report_parasitic_annotation -report_unannotated lists in REPORT, less those
# without loads: a driver without loads (a dummy clock load) has no net in the SPEF. A database
# that is not the extracted layout leaves the others without parasitics.
proc loaded_unannotated_drivers {report} {
  set drivers {}
  foreach line [split $report \n] {
    if {![regexp {^ (\S+)$} $line -> driver]} continue
    set pin [sta::find_pin $driver]
    if {$pin ne "NULL"} {
      if {[$pin net] eq "NULL"} continue
      set loads 0
      set pins [[$pin net] connected_pin_iterator]
      while {[$pins has_next]} { if {[[$pins next] is_load]} { incr loads } }
      $pins finish
      if {!$loads} continue
    }
    lappend drivers $driver
  }
  return $drivers
}

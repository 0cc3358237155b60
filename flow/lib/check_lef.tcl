set cell $::env(CHECK_CELL)
set pins_out $::env(CHECK_PINS_OUT)
read_lef $::env(TECH_LEF)
read_lef $::env(CHECK_LEF)

# ABSTRACT
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
  utl::error FLW 771 "$::env(CHECK_LEF) has no macro $cell."
}
if {[$master getType] ne "BLOCK"} {
  utl::error FLW 772 "$cell is of class [$master getType], expected BLOCK."
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

set shapes {}
set uses {}
set supplies {}
foreach mterm [$master getMTerms] {
  dict incr uses [$mterm getSigType]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
    continue
  }
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[llength $boxes] != 1} {
    utl::error FLW 773 "Pin [$mterm getName] has [llength $boxes] shapes, expected one."
  }
  set box [lindex $boxes 0]
  dict set shapes [$mterm getName] [list [string tolower [$mterm getIoType]] [[$box getTechLayer] getName] \
    [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
    [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
}
set obstructed [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
utl::info FLW 774 [format "%s: %.3f x %.3f um, pins %s, obstructions on %s." $cell $width $height \
  [join [lmap {use count} $uses {string cat $count " " [string tolower $use]}] ", "] [join $obstructed " "]]

# AGAINST THE PIN VIEW
# The pin view comes from the routed database, so the abstract must give every pin the same
# direction, layer and place, and the die's size.
if {[info exists ::env(CHECK_PIN_VIEW)] && $::env(CHECK_PIN_VIEW) ne ""} {
  set channel [open $::env(CHECK_PIN_VIEW)]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  if {![regexp {^# die ([0-9.]+) x ([0-9.]+) um$} [lindex $lines 1] -> die_width die_height]} {
    utl::error FLW 775 "$::env(CHECK_PIN_VIEW) gives no die size."
  }
  if {abs($die_width - $width) > 0.001 || abs($die_height - $height) > 0.001} {
    utl::error FLW 776 [format "%s is %.3f x %.3f um, the routed die %.3f x %.3f um." $cell $width $height $die_width $die_height]
  }
  set viewed 0
  set wrong {}
  foreach line [lrange $lines 3 end] {
    lassign [split $line ,] name direction side layer x y
    incr viewed
    if {![dict exists $shapes $name]} {
      lappend wrong "$name missing"
    } elseif {[dict get $shapes $name] ne [list $direction $layer $x $y]} {
      lappend wrong "$name [dict get $shapes $name] against $direction $layer $x $y"
    }
  }
  if {$viewed != [dict size $shapes]} {
    lappend wrong "[dict size $shapes] signal pins against $viewed in the pin view"
  }
  if {[llength $wrong]} {
    utl::error FLW 777 "[llength $wrong] differences from the pin view, first [lrange $wrong 0 4]."
  }
  utl::info FLW 778 "Every one of $viewed pins matches the pin view."
}

# PINS FOR THE LIBERTY CHECK
set channel [open $pins_out w]
dict for {name shape} $shapes {
  puts $channel "$name [lindex $shape 0]"
}
foreach name $supplies {
  puts $channel "$name supply"
}
close $channel

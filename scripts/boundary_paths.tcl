# DESIGN AND CONSTRAINTS
# Both analyses load through the flat timing script: the flat one with every tile's netlist and
# SPEF, the block one with the tile's Liberty view among the libraries and no instances.
set ::flat_design_only 1
source [file join $::env(FLAT_ROOT) scripts flat_timing.tcl]
if {$mismatched} { error "$mismatched tile pins without their mode constant" }
set tiles $::env(BOUNDARY_TILES)
set out $::env(BOUNDARY_OUT)

proc inside_tile {pin} {
  set name [get_full_name $pin]
  foreach tile $::tiles { if {[string match $tile/* $name]} { return $tile } }
  return ""
}

proc net_pins {pin} {
  set found {}
  if {[$pin net] eq "NULL"} { return {} }
  set pins [[$pin net] connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {![$other is_hierarchical]} { lappend found $other }
  }
  $pins finish
  return $found
}

proc buffer_like {pin} {
  if {[$pin is_top_level_port]} { return 0 }
  set cell [[$pin instance] liberty_cell]
  expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}
}

proc instance_pins {pin direction} {
  set found {}
  set pins [[$pin instance] pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[sta::pin_direction $other] eq $direction} { lappend found $other }
  }
  $pins finish
  return $found
}

# Where a net's signal comes from and goes to once buffers and inverters are passed, so that a
# pass-through bit between two tiles counts as tile to tile whatever the channel holds.
proc origin {pin} {
  for {set depth 0} {$depth < 50} {incr depth} {
    set driver ""
    foreach other [net_pins $pin] {
      if {[$other is_driver] || ([$other is_top_level_port] && [sta::pin_direction $other] eq "input")} { set driver $other }
    }
    if {$driver eq "" || ![buffer_like $driver]} { return $driver }
    set pin [lindex [instance_pins $driver input] 0]
  }
  return $driver
}

proc sinks {pin {depth 0}} {
  set found {}
  foreach other [net_pins $pin] {
    if {[$other is_driver]} continue
    if {$depth < 50 && [$other is_load] && [buffer_like $other]} {
      foreach output [instance_pins $other output] { lappend found {*}[sinks $output [expr {$depth + 1}]] }
    } elseif {[$other is_load] || [$other is_top_level_port]} {
      lappend found $other
    }
  }
  return $found
}

proc slack {pins side} {
  set worst INF
  foreach pin $pins {
    set value [get_property $pin slack_$side]
    if {$value ne "INF" && ($worst eq "INF" || $value < $worst)} { set worst $value }
  }
  return $worst
}

# REFERENCES FOR THE PORT BUDGETS
set channel [open $out/references.tsv w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts $channel "$clock\t$pin"
}
close $channel

# SLACK AT EVERY TILE PIN
# Flat, a tile input is measured at its loads inside the tile and an output at its loads outside,
# since every path through those crosses the pin. In the block the tile pin is a leaf pin.
if {"pins" in $::env(BOUNDARY_STEPS)} {
  set channel [open $out/pins.tsv w]
  puts $channel "tile_pin\tdirection\tclass\tfar_end\tsetup_ps\thold_ps"
  foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
      set direction [sta::pin_direction $pin]
      if {$direction ni {input output}} continue
      if {[$pin is_hierarchical]} {
        set measured [lmap other [net_pins $pin] {
          if {![$other is_load] || ([inside_tile $other] eq $tile) != ($direction eq "input")} continue
          set other
        }]
      } else {
        set measured [list $pin]
      }
      if {![llength $measured] || [llength [lmap other $measured { if {![sta::is_clock $other]} continue; set other }]]} continue

      if {$direction eq "input"} {
        set far [lmap other [list [origin [lindex $measured 0]]] { if {$other eq ""} continue; set other }]
      } else {
        set far [lmap other [sinks [lindex $measured 0]] { if {[inside_tile $other] eq $tile} continue; set other }]
      }
      set elsewhere [lmap other $far { if {[inside_tile $other] in [list "" $tile]} continue; set other }]
      if {[llength $far] && [llength $elsewhere] == [llength $far]} {
        set class tile-tile
      } elseif {$direction eq "input"} {
        set class block-tile
      } else {
        set class tile-block
      }
      set names [lmap other [lrange $far 0 2] { get_full_name $other }]
      if {[llength $far] > 3} { lappend names "+[expr {[llength $far] - 3}]" }
      puts $channel [join [list [get_full_name $pin] $direction $class [join $names " "] [slack $measured max] [slack $measured min]] \t]
    }
  }
  close $channel
}

# WORST PATH THROUGH EACH CHOSEN PIN
# The report holds every pin with its arrival, and in the flat analysis the hierarchical pins
# that each one's net crosses.
if {"paths" in $::env(BOUNDARY_STEPS)} {
  if {$::env(BOUNDARY_CHOOSE) ne ""} { exec {*}$::env(BOUNDARY_CHOOSE) >@ stdout 2>@ stderr }
  set channel [open $::env(BOUNDARY_SELECTION)]
  set chosen [lrange [split [string trim [read $channel]] \n] 1 end]
  close $channel
  set reports [open $out/paths.json w]
  puts $reports "\["
  set first 1
  foreach line $chosen {
    lassign [split $line \t] name side
    set pin [get_pins $name]
    sta::redirect_string_begin
    report_checks -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1 -format json
    set text [string trim [sta::redirect_string_end]]
    if {$text eq ""} { set text "{\"checks\": \[\]}" }
    puts $reports "[expr {$first ? {} : {,}}]{\"tile_pin\": \"$name\", \"side\": \"$side\", \"report\": $text}"
    set first 0
  }
  puts $reports "\]"
  close $reports
}
puts "boundary_paths_done $::env(BOUNDARY_STEPS)"

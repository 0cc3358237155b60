# EDGE COLUMN MEMBERSHIP
# Port, repair and clock buffers are created outside every group, and the legalizer keeps
# such cells out of the edge columns. A new cell joins a column when it serves that column's
# bus ports, when it already sits in the column, when all the cells that it drives are in the
# column, or, driving only tiles, when its drivers are.
proc group_of_neighbours {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$iterm getIoType] ne $direction} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [[$neighbour getMaster] isBlock] || [$other getIoType] eq $direction} {
        continue
      }
      set group [$neighbour getGroup]
      lappend found [expr {$group eq "NULL" ? "" : [$group getName]}]
    }
  }
  return [lsort -unique $found]
}

proc column_wanted {inst columns} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach bterm [$net getBTerms] {
      foreach {name prefix} $columns {
        if {[string match $prefix* [$bterm getName]]} {
          return $name
        }
      }
    }
  }

  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach name [dict keys $columns] {
      set edge [lindex [[[ord::get_db_block] findRegion $name] getBoundaries] 0]
      if {$x > [$edge xMin] && $x < [$edge xMax] && $y > [$edge yMin] && $y < [$edge yMax]} {
        return $name
      }
    }
  }

  set loads [group_of_neighbours $inst OUTPUT]
  if {![llength $loads]} {
    set loads [group_of_neighbours $inst INPUT]
  }
  if {[llength $loads] == 1 && [lindex $loads 0] in [dict keys $columns]} {
    return [lindex $loads 0]
  }
  return ""
}

proc join_columns {} {
  set block [ord::get_db_block]
  set columns {edge_west pt_in_ edge_east pt_out_}
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$master getType] ne "CORE"} {
        continue
      }
      set name [column_wanted $inst $columns]
      if {$name ne ""} {
        [$block findGroup $name] addInst $inst
        incr joined
        set changed 1
      }
    }
  }
  utl::info FLW 721 "Joined $joined new cells to the edge columns."
}

# The stock scripts place and legalize through global_placement and detailed_placement, so
# both are wrapped once per session. Hold cells crowd the columns beside the bus pins, and a
# column is 300 rows tall, so the legalizer may move a cell further than its default 100 rows.
if {[info commands ::stock_detailed_placement] eq ""} {
  rename ::global_placement ::stock_global_placement
  proc ::global_placement {args} {
    join_columns
    uplevel 1 [list ::stock_global_placement {*}$args]
  }

  rename ::detailed_placement ::stock_detailed_placement
  proc ::detailed_placement {args} {
    join_columns
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement {500 320}
    }
    uplevel 1 [list ::stock_detailed_placement {*}$args]
  }
}

# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at the average of all layers, about three times M5's
# resistance. The long trunk along the strip then looks far slower than it will be routed,
# and the tree builder left the edge columns 130 ps behind the mean of the registers.
set_wire_rc -clock -layer M5

# SCAN CHAIN CLAMPS
# Where BLOCK_ISOLATION_CLAMPS is 1, each scan clamp is fixed beside the switched tile pin that
# drives it, and the net between them is kept from repair (clamps.tcl).
if {[info exists ::env(BLOCK_ISOLATION_CLAMPS)] && $::env(BLOCK_ISOLATION_CLAMPS)} {
  source [file join [file dirname [info script]] clamps.tcl]
}

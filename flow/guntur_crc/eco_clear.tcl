source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
set block [ord::get_db_block]
set log [open $::env(RESULTS_DIR)/eco_clear_changes.txt w]

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} { utl::error FLW 801 "ECO: no master $name." }
  return $found
}

proc inst {name} {
  set found [[ord::get_db_block] findInst $name]
  if {$found eq "NULL"} { utl::error FLW 802 "ECO: no instance $name." }
  return $found
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { utl::error FLW 803 "ECO: [$inst getName]/$pin is not connected." }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  utl::error FLW 804 "ECO: net [$net getName] has no driver."
}

# New cells sit at the mean of the pins they join, until the legalizer moves them to free sites.
proc add_cell {type name connections} {
  set cell [odb::dbInst_create [ord::get_db_block] [master $type] $name]
  dict set ::new_cells $name 1
  set xs 0
  set ys 0
  set count 0
  foreach {pin net} $connections {
    [$cell findITerm $pin] connect $net
    dict set ::touched [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $cell || [[$iterm getInst] getPlacementStatus] eq "NONE"} continue
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} continue
      incr xs $x
      incr ys $y
      incr count
    }
  }
  if {$count} {
    $cell setLocation [expr {$xs / $count}] [expr {$ys / $count}]
  }
  $cell setPlacementStatus PLACED
  puts $::log "add $type $name"
  incr ::added
  return $cell
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { utl::error FLW 805 "ECO: net $name exists." }
  return $net
}

# Moves a pin to another net and remembers both nets for rerouting.
proc rewire {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  dict set ::touched [$old getName] 1
  dict set ::touched [$net getName] 1
  puts $::log "rewire [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$old getName] -> [$net getName]"
}

# Puts a two-input gate between a flop's D pin and its old driver: D = TYPE(old, other).
proc insert_at_d {flop type name other} {
  set d_pin [$flop findITerm D]
  set old [$d_pin getNet]
  set new [add_net ${name}_out]
  rewire $d_pin $new
  add_cell $type $name [list A $old B $other Y $new]
}

set added 0
set touched [dict create]
set new_cells [dict create]

# ROUTING STATE
# The global router must see the release's routes before the netlist changes, so that only
# the nets that change are routed again.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Fillers return after routing.
remove_fillers

# WRITE DATA BIT 0 FOR THE CLEAR REGISTERS
# A line of buffers along the strip carries bus_pwdata[0] from the fabric in the middle to
# each port's counters, west and east, one buffer beside each port. Tapping the copies at the
# tiles' APB pins would lengthen nets that already sit near the slew limit.
proc near {name} {
  set box [[inst $name] getBBox]
  return [list [$box xMin] [$box yMin]]
}

set pwdata_root [$block findNet {bus_pwdata\[0\]}]
if {$pwdata_root eq "NULL"} { utl::error FLW 806 "ECO: no net bus_pwdata\[0\]." }
set pwdata [dict create]
foreach ports {{3 2 1 0} {4 5 6 7}} {
  set previous $pwdata_root
  foreach port $ports {
    set net [add_net "u_counters$port/eco_pwdata"]
    set buffer [add_cell BUFx4_ASAP7_75t_R "u_counters$port/eco_pwdata_buf" [list A $previous Y $net]]
    $buffer setLocation {*}[near "u_counters$port/request_q\$_SDFFE_PN0P_"]
    dict set pwdata $port $net
    set previous $net
  }
}

# PER PORT
# CLEAR follows the write data while the request is low. At the capture edge (reset_n_q,
# request_sync and not ack_q) with CLEAR set, the counters load their add registers: the low
# bits take restart & add, every bit loses the sum through keep = reset_n_q & ~restart.
set counter_adds {good add_good_q fcs add_fcs_q length add_length_q frame add_frame_q abort add_abort_q}
set buffer_loads 20
set clear_flops 0

for {set port 0} {$port < 8} {incr port} {
  set unit u_counters$port

  # CLEAR register on pclk, stitched after request_q in its chain
  set request [inst "$unit/request_q\$_SDFFE_PN0P_"]
  set request_n [pin_net $request QN]
  set request_true [$block findNet "$unit/request_q"]
  set clear_n [add_net "$unit/eco_clear_n"]
  set clear_true [add_net "$unit/eco_clear"]
  set clear_d [add_net "$unit/eco_clear_d"]
  set clear [add_cell SDFHx1_ASAP7_75t_R "$unit/clear_q\$_DFFE_PN_" \
    [list CLK [pin_net $request CLK] D $clear_d SE [pin_net $request SE] SI $request_n QN $clear_n]]
  incr clear_flops
  foreach iterm [$request_n getITerms] {
    if {[$iterm getInst] ne $clear && [[$iterm getMTerm] getName] eq "SI"} {
      rewire $iterm $clear_n
    }
  }
  set inverter [add_cell INVx1_ASAP7_75t_R "$unit/eco_clear_inv" [list A $clear_n Y $clear_true]]
  set mux [add_cell AO22x1_ASAP7_75t_R "$unit/eco_clear_mux" \
    [list A1 $request_true A2 $clear_true B1 $request_n B2 [dict get $pwdata $port] Y $clear_d]]
  foreach cell [list $clear $inverter $mux] {
    $cell setLocation {*}[near [$request getName]]
  }

  # restart and keep on clk. reset_n_q's flop drives a tree of buffers and inverters, and a
  # pin on a net of true polarity in it carries reset_n_q.
  set reset_flop [inst "$unit/reset_n_q\$_DFF_P_"]
  set run ""
  set run_nets [dict create]
  set todo [list [pin_net $reset_flop QN] 0]
  while {[llength $todo]} {
    lassign $todo net true
    set todo [lrange $todo 2 end]
    if {$true} {
      dict set run_nets [$net getName] 1
      if {$run eq ""} { set run $net }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set cell [$iterm getInst]
      set type [[$cell getMaster] getName]
      if {[string match BUF* $type]} {
        lappend todo [pin_net $cell Y] $true
      } elseif {[string match INV* $type]} {
        lappend todo [pin_net $cell Y] [expr {!$true}]
      }
    }
  }
  if {$run eq ""} { utl::error FLW 807 "ECO: $unit/reset_n_q drives no inverter." }
  set sync_n [pin_net [inst "$unit/u_request_sync/q\$_DFF_P_"] QN]
  set ack_n [pin_net [inst "$unit/ack_q\$_SDFF_PN0_"] QN]
  set armed [add_net "$unit/eco_armed"]
  set restart_n [add_net "$unit/eco_restart_n"]
  set keep [add_net "$unit/eco_keep"]
  set restart_load [add_net "$unit/eco_restart_load"]
  add_cell NOR2x1_ASAP7_75t_R "$unit/eco_armed_nor" [list A $sync_n B $clear_n Y $armed]
  add_cell NAND3x1_ASAP7_75t_R "$unit/eco_restart_nand" [list A $run B $ack_n C $armed Y $restart_n]
  add_cell AND2x4_ASAP7_75t_R "$unit/eco_keep_and" [list A $run B $restart_n Y $keep]

  # Counter bits. Where the D pin's own gate is an AND of reset_n_q (AND*, or OA211 on B or C)
  # and drives nothing else, that pin moves to keep. Otherwise an AND2 with keep goes in front
  # of D, which is the same function since the old D already holds reset_n_q.
  set keep_pins {}
  set moved 0
  set gated 0
  set low 0
  foreach {name add} $counter_adds {
    for {set bit 0} {$bit < 32} {incr bit} {
      set flop [$block findInst "$unit/${name}_count_q\\\[$bit\\\]\$_SDFF_PN0_"]
      if {$flop eq "NULL"} { utl::error FLW 808 "ECO: no flop $unit/${name}_count_q\[$bit\]." }
      set d_net [pin_net $flop D]
      set gate [driver $d_net]
      set cell [$gate getInst]
      set type [[$cell getMaster] getName]
      set run_pin ""
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        if {![dict exists $run_nets [[$iterm getNet] getName]]} continue
        if {[string match AND* $type] || ([string match OA211* $type] && $pin in {B C})} {
          set run_pin $iterm
        }
      }
      if {$run_pin ne "" && [llength [$d_net getITerms]] == 2} {
        rewire $run_pin $keep
        lappend keep_pins $run_pin
        incr moved
      } else {
        set and [insert_at_d $flop AND2x2_ASAP7_75t_R "$unit/eco_keep_${name}_$bit" $keep]
        lappend keep_pins [$and findITerm B]
        incr gated
      }

      # low bits: D |= restart & add
      if {$bit < 4 && ($name ne "abort" || $bit == 0)} {
        set add_flop [inst [expr {$name eq "abort" ? "$unit/${add}\$_DFF_P_" : "$unit/${add}\\\[$bit\\\]\$_DFF_P_"}]]
        set load [add_net "$unit/eco_load_${name}_$bit"]
        add_cell NOR2x1_ASAP7_75t_R "$unit/eco_load_nor_${name}_$bit" [list A $restart_load B [pin_net $add_flop QN] Y $load]
        insert_at_d $flop OR2x2_ASAP7_75t_R "$unit/eco_or_${name}_$bit" $load
        incr low
      }
    }
  }

  # restart_n drives keep's gate and, through a buffer, the 17 low-bit gates spread over the
  # port's counters, which a NAND3x1 alone drove at 355 ps of slew (placement estimate, SS).
  add_cell BUFx4_ASAP7_75t_R "$unit/eco_restart_buf" [list A $restart_n Y $restart_load]

  # keep's buffers, one for each group of loads taken in order of x
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
  }}} $keep_pins]
  set groups 0
  for {set first 0} {$first < [llength $sorted]} {incr first $buffer_loads} {
    set group [lrange $sorted $first [expr {$first + $buffer_loads - 1}]]
    set branch [add_net "$unit/eco_keep_$groups"]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $branch
    }
    add_cell BUFx4_ASAP7_75t_R "$unit/eco_keep_buf_$groups" [list A $keep Y $branch]
    incr groups
  }
  utl::info FLW 810 "ECO: $unit: $moved reset pins moved to keep, $gated AND2 in front of D, $low low bits, $groups keep buffers."
}
utl::info FLW 811 "ECO: $added cells added, [dict size $touched] nets to route again."

# PLACEMENT
# Release cells are locked, so the legalizer moves only the new ones, to the nearest free
# sites.
global_connect
set locked {}
foreach cell [$block getInsts] {
  if {![dict exists $new_cells [$cell getName]] && [$cell getPlacementStatus] eq "PLACED"} {
    $cell setPlacementStatus LOCKED
    lappend locked $cell
  }
}
detailed_placement
foreach cell $locked {
  $cell setPlacementStatus PLACED
}
check_placement -verbose

foreach name [dict keys $new_cells] {
  set box [[$block findInst $name] getBBox]
  puts $log "place $name [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]"
}

if {[info exists ::env(ECO_STOP_AFTER)] && $::env(ECO_STOP_AFTER) eq "place"} {
  close $log
  orfs_write_db $::env(RESULTS_DIR)/5_eco_placed.odb
  exit 0
}

# ROUTING
# Every net that gained or lost a pin is routed again from its global route.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_clear.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_clear_drc.rpt -droute_end_iter 64 -verbose 1
orfs_write_db $::env(RESULTS_DIR)/5_eco_routed.odb

# Antenna repair adds diodes, which need another pass of the router.
for {set round 0} {$round < 3} {incr round} {
  if {[check_antennas] == 0} break
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_clear_drc.rpt -droute_end_iter 64 -verbose 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# SCAN CHAIN TABLE
# Each CLEAR register joins the pclk chain of its port, which gains one flop for each and keeps
# its inversion, since every scan flop inverts.
set source [open $::env(ECO_START_CHAINS)]
set chains [open $::env(RESULTS_DIR)/scan_chains.csv w]
foreach line [split [string trimright [read $source]] \n] {
  set fields [split $line ,]
  if {[lindex $fields 1] eq "VDD/pclk"} {
    lset fields 2 [expr {[lindex $fields 2] + $clear_flops}]
  }
  puts $chains [join $fields ,]
}
close $source
close $chains

close $log
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

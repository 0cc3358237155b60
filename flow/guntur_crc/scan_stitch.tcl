source [file join [file dirname [info script]] .. lib scan_stitch.tcl]

set block [ord::get_db_block]

# SWAP
set synchronizers [tile_synchronizer_paths $::env(RESULTS_DIR)/1_2_yosys.v]
scan_swap_flops $synchronizers

# TILE CHAINS IN EACH BLOCK CHAIN
# The RTL joins the tile chains of one kind from scan_in[n] to scan_out[n], through the
# isolation clamps on the switched ones. Each chain is traced back from its scan-out port.
set tile_chains [scan_read_chains $::env(TILE_VIEWS)/scan_chains.csv]
set chains [dict create]
foreach out_bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$out_bterm getName] -> chain]} continue
  set net [$out_bterm getNet]
  set kinds {}
  set length 0
  set tail NULL
  while {![llength [$net getBTerms]] || [$net getBTerms] eq [list $out_bterm]} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      utl::error FLW 971 "Block scan chain $chain has no driver on [$net getName]."
    }
    set cell [$driver getInst]
    set pin [[$driver getMTerm] getName]
    if {[[$cell getMaster] isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> tile_chain]} {
      lassign [dict get $tile_chains $tile_chain] kind tile_length
      lappend kinds $kind
      incr length $tile_length
      if {$tail eq "NULL"} {
        set tail $driver
      }
      set net [[$cell findITerm scan_in\[$tile_chain\]] getNet]
    } elseif {[string match BUF* [[$cell getMaster] getName]] || [string match AND2* [[$cell getMaster] getName]]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match TIE* [[$cell getMaster] getName]]} {
      utl::error FLW 978 "Block scan chain $chain ends on [$cell getName]: the RTL does not join the tile chains."
    } else {
      utl::error FLW 972 "Block scan chain $chain passes [$cell getName], which is no tile, buffer or clamp."
    }
  }
  set in_name [[lindex [$net getBTerms] 0] getName]
  if {$in_name ne "scan_in\[$chain\]" || [llength [lsort -unique $kinds]] != 1} {
    utl::error FLW 973 "Block scan chain $chain runs from $in_name through tile chains of kinds [lsort -unique $kinds]."
  }
  dict set chains $chain [dict create kind [lindex $kinds 0] length $length tail $tail]
}

# RESET FLOP LAST
# A chain's last flop drives its scan-out port in every mode, so it must be one that reset
# sets, or the port stays unknown after reset. The flop nearest the end whose synthesized
# name carries an active-low synchronous reset ($_SDFF_PN0_, $_SDFFE_PN1P_ and the like) is
# moved to the end. The grouped order of the gated layout had ended chain 7 on the CLEAR
# flop, which has no reset by design.
proc scan_reset_last {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {[regexp {\$_SDFF(C?E)?_PN[01]} [[lindex $order $index] getName]]} {
      set flop [lindex $order $index]
      return [concat [lreplace $order $index $index] [list $flop]]
    }
  }
  utl::error FLW 979 "No flop with a reset can end a block scan chain."
}

# OWN FLOPS BY KIND
set own [dict create]
foreach inst [$block getInsts] {
  if {![scan_is_flop $inst]} continue
  if {[tile_in_synchronizer [$inst getName] $synchronizers]} {
    utl::error FLW 974 "[$inst getName] is a synchronizer stage and must not be scanned."
  }
  dict lappend own VDD/[scan_clock_port $inst] $inst
}

# BALANCE
# Own flops can be cut anywhere, so each kind's chains are filled up to their mean length
# (the mean-value margin method of Wrapper scan-chain balancing abstracts, second abstract,
# with a margin of one flop). The shares are cut from the flops sorted by x, west to the
# chain whose last tile is furthest west, and each share is ordered nearest first from that
# tile's scan-out pin.
dict for {kind flops} $own {
  set members {}
  set total [llength $flops]
  dict for {chain data} $chains {
    if {[dict get $data kind] eq $kind} {
      set tail_x [lindex [scan_center [[dict get $data tail] getInst]] 0]
      lappend members [list $tail_x $chain]
      incr total [dict get $data length]
    }
  }
  if {![llength $members]} {
    utl::error FLW 975 "[llength $flops] block flops of kind $kind have no chain of their kind."
  }
  set mean [expr {double($total) / [llength $members]}]

  set quotas [dict create]
  set given 0
  foreach entry $members {
    set chain [lindex $entry 1]
    set quota [expr {max(0, round($mean - [dict get $chains $chain length]))}]
    dict set quotas $chain $quota
    incr given $quota
  }
  set shortest [lindex [lsort -real -index 1 [lmap entry $members {
    list [lindex $entry 1] [dict get $chains [lindex $entry 1] length]}]] 0 0]
  dict incr quotas $shortest [expr {[llength $flops] - $given}]

  set by_x [lmap entry [lsort -integer -index 0 [lmap inst $flops {
    list [lindex [scan_center $inst] 0] $inst}]] {lindex $entry 1}]
  set start 0
  foreach entry [lsort -real -index 0 $members] {
    set chain [lindex $entry 1]
    set quota [dict get $quotas $chain]
    if {$quota <= 0} continue
    set share [lrange $by_x $start [expr {$start + $quota - 1}]]
    incr start $quota

    # Own flops go after the last tile, between its scan-out pin and the block's scan-out port,
    # in one sweep along the strip with detours beyond either end. Nearest-first from the tile
    # pin had left the last flop 300 um from the port, 60 ps short in functional mode.
    set tail [dict get $chains $chain tail]
    set pin_box [$tail getBBox]
    set port_x [lindex [scan_pin_center [$block findBTerm scan_out\[$chain\]]] 0]
    set order [scan_group_by_clock [scan_sweep $share [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $port_x]]
    set order [scan_reset_last $order]
    set onward [$tail getNet]
    set head [odb::dbNet_create $block scan_chain${chain}_own]
    $tail disconnect
    $tail connect $head
    set last [scan_link $order $head]
    scan_tail_buffer [lindex $order end] $last $onward scan_chain${chain}_buffer
    dict set chains $chain length [expr {[dict get $chains $chain length] + $quota}]
    utl::info FLW 976 "Block scan chain $chain ($kind): $quota own flops after [[$tail getInst] getName] [[$tail getMTerm] getName]."
  }
}

# CHAIN TABLE
set rows {}
foreach chain [lsort -integer [dict keys $chains]] {
  set data [dict get $chains $chain]
  set length [dict get $data length]
  lappend rows [list $chain [dict get $data kind] $length [expr {$length % 2}] scan_in\[$chain\] scan_out\[$chain\]]
  utl::info FLW 977 "Block scan chain $chain ([dict get $data kind]): $length flops."
}
scan_write_chains $::env(RESULTS_DIR)/scan_chains.csv $rows

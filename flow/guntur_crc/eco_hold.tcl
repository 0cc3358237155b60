# HOLD ECO ON THE ROUTED BLOCK
# The flow repairs hold on the global route's estimate, in functional mode with its own
# constraints, which keep hold checks on the asynchronous inputs in place of the shift mode's.
# Sign-off times each mode at each corner in a session of its own, on extracted wires. This
# stage does the same on the router's database, after the slew ECO's swaps, and puts a delay
# cell in front of each endpoint whose hold or removal slack is short in any mode at either
# corner, where the endpoint's setup slack at the slow corner leaves room for the cell.
# Steps (ECO_STEP):
#   extract  the routed wires to a SPEF, once for all timing sessions;
#   time     one mode (ECO_SDC, the mode's own file, read as sign-off reads it) at one corner
#            (ECO_CORNER, slow or fast): the endpoints below the hold margin and, at the slow
#            corner, every setup slack below the listed bound, to a table;
#   apply    the delay cells from the tables of every mode in ECO_HOLD_SDC at both corners,
#            placed beside their endpoints with every other cell locked; the changed nets take
#            new guides, and every net is routed again in detail.
set step    $::env(ECO_STEP)
set results $::env(RESULTS_DIR)
set spef    $results/5_2_eco_hold.spef

# An endpoint whose hold slack is below trigger ps in any mode at either corner takes a delay
# cell that brings it to the margin, the flow's hold repair margin (HOLD_SLACK_MARGIN), so
# that the small differences between this extraction and sign-off's leave it positive. Setup
# slacks are listed up to setup_listed ps, and a cell goes in only where the endpoint's setup
# slack at SS exceeds the cell's loaded delay there by setup_room ps.
set trigger      5.0
set margin       10.0
set setup_listed 200.0
set setup_room   20.0

# CLOCK MOVES
# Where a delay cell cannot mend an endpoint, because its setup has no room, ECO_CLOCK_MOVES
# may name a file whose clock_moves list moves registers' clock pins to an earlier net of
# their tree. The timing sessions time the moved netlist, and the apply step makes the moves
# and routes both nets again. It returns the nets that changed.
proc move_clock_pins {} {
  if {![info exists ::env(ECO_CLOCK_MOVES)] || $::env(ECO_CLOCK_MOVES) eq ""} { return {} }
  source $::env(ECO_CLOCK_MOVES)
  set block [ord::get_db_block]
  set nets {}
  foreach {patterns driver} $clock_moves {
    lassign [split $driver /] driver_inst driver_pin
    set source [[$block findInst $driver_inst] findITerm $driver_pin]
    if {$source eq "NULL" || [$source getNet] eq "NULL"} {
      utl::error FLW 1002 "Hold ECO: no net on $driver for a clock move."
    }
    set target [$source getNet]
    set cells [get_cells $patterns]
    if {[llength $cells] != [llength $patterns]} {
      utl::error FLW 1003 "Hold ECO: the clock move patterns $patterns match [llength $cells] registers."
    }
    foreach cell $cells {
      set pin [[sta::sta_to_db_inst $cell] findITerm CLK]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        utl::error FLW 1004 "Hold ECO: [get_full_name $cell] has no connected CLK pin."
      }
      set old [$pin getNet]
      $pin disconnect
      $pin connect $target
      lappend nets [$old getName] [$target getName]
      utl::info FLW 1005 "Hold ECO: [get_full_name $cell]/CLK moved from [$old getName] to [$target getName]."
    }
  }
  return [lsort -unique $nets]
}

# EXTRACT
if {$step eq "extract"} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 5_2_route.odb 5_1_grt.sdc
  foreach table [glob -nocomplain $results/5_2_eco_hold_*.txt] { file delete $table }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  utl::info FLW 990 "Hold ECO: wires of 5_2_route.odb extracted to [file tail $spef]."
  exit 0
}

# TIME
# One corner a session, as in sign-off. The SDC takes the port budgets from the mean clock
# arrival, which needs the parasitics, and the loads that it sets reach the nets' reduced
# models once the SPEF is read again.
if {$step eq "time"} {
  suppress_message STA 1212
  set corner $::env(ECO_CORNER)
  set libs [dict get [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]
  foreach lib $libs { read_liberty $lib }
  read_db $results/5_2_route.odb
  read_spef $spef
  set ::clock_tree_built 1
  source $::env(ECO_SDC)
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_spef $spef
  move_clock_pins

  # A net that the SPEF does not hold would be timed without wires. A driver without loads (a
  # dummy clock load) has no net in the SPEF and is not counted.
  source [file join [file dirname [info script]] .. lib parasitics.tcl]
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    utl::error FLW 991 "Hold ECO: no parasitic annotation report."
  }
  set unannotated [loaded_unannotated_drivers $annotation]
  if {[llength $unannotated] > 10} {
    utl::error FLW 992 "Hold ECO: [llength $unannotated] loaded drivers without parasitics, [lrange $unannotated 0 4] among them."
  }

  set mode [file rootname [file tail $::env(ECO_SDC)]]
  set table $results/5_2_eco_hold_${mode}_$corner.txt
  set channel [open $table w]
  puts $channel "# [file tail $::env(ECO_SDC)] at the $corner corner: kind, endpoint, slack in ps"
  set short 0
  foreach end [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max $margin] {
    set slack [expr {[$end slack] * 1e12}]
    if {$slack >= $margin} continue
    puts $channel [list hold [get_full_name [$end pin]] [format %.2f $slack]]
    incr short
  }
  set listed 0
  if {$corner eq "slow"} {
    foreach end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100000 \
                   -endpoint_path_count 1 -slack_max $setup_listed] {
      puts $channel [list setup [get_full_name [$end pin]] [format %.2f [expr {[$end slack] * 1e12}]]]
      incr listed
    }
  }
  close $channel
  utl::info FLW 993 [format "Hold ECO: %s at %s, worst hold %.2f ps, %d endpoints below %s ps, %d setup slacks listed." \
    $mode $corner [expr {[sta::worst_slack_cmd min] * 1e12}] $short $margin $listed]
  exit 0
}

if {$step ne "apply"} {
  utl::error FLW 994 "Hold ECO: unknown step $step."
}

# APPLY
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source [file join [file dirname [info script]] place.tcl]
set block [ord::get_db_block]

# ROUTING STATE
# The global router sees the routed nets before the netlist changes, so that only the nets
# that change are routed again.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set moved [move_clock_pins]

# TABLES
# Each endpoint keeps its worst hold slack at each corner, and its worst setup slack at the
# slow corner over the modes (setup_listed where no table lists it).
set hold [dict create]
set setup [dict create]
foreach sdc $::env(ECO_HOLD_SDC) {
  foreach corner {slow fast} {
    set table $results/5_2_eco_hold_[file rootname [file tail $sdc]]_$corner.txt
    if {![file exists $table]} {
      utl::error FLW 995 "Hold ECO: no timing table [file tail $table]."
    }
    set channel [open $table]
    foreach line [split [read $channel] \n] {
      if {$line eq "" || [string index $line 0] eq "#"} continue
      lassign $line kind pin slack
      if {$kind eq "hold"} {
        if {![dict exists $hold $pin $corner] || $slack < [dict get $hold $pin $corner]} {
          dict set hold $pin $corner $slack
        }
      } elseif {![dict exists $setup $pin] || $slack < [dict get $setup $pin]} {
        dict set setup $pin $slack
      }
    }
    close $channel
  }
}

# DELAY CELLS
# The kit's hold buffers, with their delays at the lightest load in ps (FF and SS Liberty,
# RVT), which the chosen cell must reach at each corner, and at about 3 fF at SS, which the
# endpoint's setup slack must hold with setup_room to spare.
set cells {
  HB1xp67_ASAP7_75t_R 11.6 22.5 33.7
  HB2xp67_ASAP7_75t_R 18.2 35.8 48.5
  HB3xp67_ASAP7_75t_R 25.6 50.7 65.0
  HB4xp67_ASAP7_75t_R 33.8 67.1 82.9
}
# Endpoints below the trigger are few after the flow's repair. Many mean that this timing is
# not the layout's, and the stage stops rather than fill the block with delay cells.
set hold [dict filter $hold script {name corners} {
  expr {[tcl::mathfunc::min {*}[dict values $corners]] < $trigger}
}]
if {[dict size $hold] > 100} {
  utl::error FLW 1001 "Hold ECO: [dict size $hold] endpoints below $trigger ps, where the flow's repair leaves few."
}

# The cells of the routed block, which the legalizer leaves where they are. insert_buffer names
# a new cell inside the hierarchy of its load.
set routed [dict create]
foreach cell [$block getInsts] { dict set routed [$cell getName] 1 }
set touched {}
set inserted 0
set left 0
dict for {name corners} $hold {
  set need_fast [expr {[dict exists $corners fast] ? $margin - [dict get $corners fast] : 0}]
  set need_slow [expr {[dict exists $corners slow] ? $margin - [dict get $corners slow] : 0}]
  set room [expr {[dict exists $setup $name] ? [dict get $setup $name] : $setup_listed}]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || [$pin is_top_level_port]} {
    utl::warn FLW 996 "Hold ECO: $name is not an instance pin; left as it is."
    incr left
    continue
  }
  set chosen ""
  foreach {cell fast slow slow_loaded} $cells {
    if {$fast >= $need_fast && $slow >= $need_slow} {
      set chosen $cell
      break
    }
  }
  if {$chosen eq "" || $room < $slow_loaded + $setup_room} {
    utl::warn FLW 997 [format "Hold ECO: %s needs %.1f ps at FF and %.1f ps at SS with %.1f ps of setup slack; left as it is." \
      $name $need_fast $need_slow $room]
    incr left
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {[$net isDoNotTouch]} {
    utl::warn FLW 998 "Hold ECO: $name is on the dont_touch net [$net getName]; left as it is."
    incr left
    continue
  }
  lappend touched [$net getName]
  incr inserted
  insert_buffer -buffer_cell $chosen -load_pins $pin -buffer_name eco_hold_$inserted \
    -net_name eco_hold_net_$inserted
  utl::info FLW 999 [format "Hold ECO: %s in front of %s (hold %s ps at FF, %s ps at SS; setup %.1f ps at SS)." \
    $chosen $name [expr {[dict exists $corners fast] ? [dict get $corners fast] : "-"}] \
    [expr {[dict exists $corners slow] ? [dict get $corners slow] : "-"}] $room]
}
# An endpoint left as it is stays for sign-off to judge.
utl::info FLW 1000 "Hold ECO: $inserted delay cells inserted, $left endpoints below $trigger ps left as they are."
if {!$inserted && ![llength $moved]} {
  orfs_write_db $results/5_2_route.odb
  exit 0
}

# PLACEMENT
# Routed cells are locked, so the legalizer moves only the new ones.
global_connect
set locked {}
foreach cell [$block getInsts] {
  if {[dict exists $routed [$cell getName]] && [$cell getPlacementStatus] eq "PLACED"} {
    $cell setPlacementStatus LOCKED
    lappend locked $cell
  }
}
detailed_placement
foreach cell $locked {
  $cell setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# The nets that lost an endpoint and the clock nets of the moves are routed again; the new
# nets have no wires yet.
foreach name [concat $touched $moved] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_hold.rpt
# The detailed router then routes every net again from its guide, as the flow's routing step
# does. Over the kept wires of the other nets, it stopped on this block in its third pass with
# 315 spacing violations on M1 and M2 and no access point (DRT-1231) for four scan pins that
# the stage had not touched.
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 1006 "Hold ECO: wires of $cleared nets cleared; their guides are kept."
detailed_route -output_drc $::env(REPORTS_DIR)/eco_hold_drc.rpt -droute_end_iter 64 -verbose 1
global_connect
orfs_write_db $results/5_2_route.odb

suppress_message STA 1212
suppress_message STA 1111

# LIBRARIES AND LAYOUT
# Each corner's libraries are those of sign-off's session at that corner. Sign-off's script
# names the files of the checkout that ran it, and those under its build folder are read from
# DOWNSIZE_BUILD where the build has moved since.
proc signoff_libs {corner} {
  set channel [open $::env(DOWNSIZE_SIGNOFF)/timing/func/$corner/sta.tcl]
  set text [read $channel]
  close $channel
  if {![regexp {\nset ::so::root "([^"]*)"} $text -> root] ||
      ![regexp {\nset ::so::libs \[list ([^\n]*)\]\n} $text -> words]} {
    error "cannot read the libraries of sign-off's $corner session"
  }
  set libs {}
  foreach lib $words {
    if {$::env(DOWNSIZE_BUILD) ne "" && [string match $root/build/* $lib]} {
      set lib $::env(DOWNSIZE_BUILD)/[string range $lib [string length $root/build/] end]
    }
    lappend libs $lib
  }
  return $libs
}

set corners {slow SS fast FF typ TT}
define_corners {*}[dict keys $corners]
dict for {corner signoff} $corners {
  foreach lib [signoff_libs $signoff] { read_liberty -corner $corner $lib }
}
read_db $::env(DOWNSIZE_ODB)

# Sign-off's parasitics know the tree builder's names without escaped slashes.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} { $object rename $plain }
}

proc read_parasitics {} {
  set spef $::env(DOWNSIZE_SIGNOFF)/parasitics/SS.spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  dict for {corner signoff} $::corners {
    read_spef -corner $corner $::env(DOWNSIZE_SIGNOFF)/parasitics/$signoff.spef
  }
  sta::set_path_divider /
}

# CONSTRAINTS
# Functional mode, with the parasitics read before and after the SDC as sign-off reads them.
read_parasitics
set ::clock_tree_built 1
foreach {name value} {SIGNOFF_CORNER SS SIGNOFF_ROLE slow SIGNOFF_MODE func} {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $::env(DOWNSIZE_ROOT)
source constraints/crc_tile/func.sdc
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics

# Power is compared at one input activity for all inputs, not on sign-off's workload.
set_power_activity -input -activity 0.1

# FIGURES
proc figures {state} {
  foreach corner {slow fast} {
    puts "$state $corner"
    report_checks -path_delay max -corner $corner -format end -group_path_count 1 -digits 4
    report_checks -path_delay min -corner $corner -format end -group_path_count 1 -digits 4
  }
  report_power -corner typ
}

figures BEFORE

# POWER RECOVERY
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
repair_timing -recover_power $::env(DOWNSIZE_PERCENT) -setup_margin $::env(DOWNSIZE_MARGIN)
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} { incr resized }
}
puts "RESIZED $resized"

figures AFTER

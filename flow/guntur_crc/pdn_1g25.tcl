# BLOCK GRID OF THE 1.25 GHZ GRADE
# Release 1.2's grid (pdn.tcl) with the M8 groups dealt out by current. At 0.8 ns the block
# draws 25% more, and on release 1.2's grid sign-off read VDD_RX 1.887% at u_tile0 and VSS
# 1.82% at u_tile6 against 1.8% (runs/guntur_crc_1g25.rst). M8 spreads each bump's current
# along the row of tiles, and VDD_RX and VSS carry about 125 and 165 mW where VDD carries about
# 41 mW, of which the tiles draw 32 mW. Of every eight M8 straps here three carry VDD_RX, three
# VSS and two VDD, 1.8 um wide and 1.0 um apart: M8's wide-metal spacing, and narrower than the
# 1.805 um from which a via needs two cuts. Release 1.2 gives each net one of three straps 1.6
# um wide. The offset was chosen with make grid-trial among the offsets and widths tried
# (runs/guntur_crc_1g25.rst, section Grid). M9 and every other layer are release 1.2's, so
# each bump keeps its straps and source points (signoff/guntur_crc.bumps.toml).
#
# pdn.tcl runs as it stands, and its one M8 group command takes these settings.
set ::grade_m8_group {-width 1.8 -spacing 1.0 -pitch 22.4 -offset 4.2
  -nets {VDD_RX VSS VDD_RX VSS VDD VDD_RX VSS VDD}}
set ::grade_m8_replaced 0

rename ::add_pdn_stripe ::grade_release_add_pdn_stripe
proc ::add_pdn_stripe {args} {
  set layer [lsearch -exact $args -layer]
  set nets [lsearch -exact $args -nets]
  if {$layer >= 0 && $nets >= 0 && [lindex $args $layer+1] eq "M8" && [lindex $args $nets+1] eq {VDD_RX VSS VDD}} {
    set grid [lindex $args [lsearch -exact $args -grid]+1]
    set args [list -grid $grid -layer M8 {*}$::grade_m8_group -extend_to_boundary]
    incr ::grade_m8_replaced
  }
  uplevel 1 [list ::grade_release_add_pdn_stripe {*}$args]
}

set grade_pdn_error [catch {source [file join [file dirname [info script]] pdn.tcl]} grade_pdn_message]
rename ::add_pdn_stripe {}
rename ::grade_release_add_pdn_stripe ::add_pdn_stripe
if {$grade_pdn_error} {
  error $grade_pdn_message
}
if {$::grade_m8_replaced != 1} {
  utl::error FLW 714 "The grade's grid replaced $::grade_m8_replaced M8 group commands of pdn.tcl, where it expects one."
}

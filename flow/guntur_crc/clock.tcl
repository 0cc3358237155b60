source [file join [file dirname [info script]] place.tcl]

# TILE CLOCK PINS
# The tiles' clock pins are no sinks of the block's tree. They are taken off their nets here
# and hung on a trunk of their own after the tree is built (tile_clock.tcl).
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk pclk} {
    [$inst findITerm $pin] disconnect
  }
}

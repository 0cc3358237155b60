source [file join [file dirname [info script]] place.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

# TILE CLOCK PINS
# The tiles' clock pins are no sinks of the block's tree: they hang on the trunk.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk pclk} {
    [$inst findITerm $pin] disconnect
  }
}

# TRUNKS AND TAPS
set taps [concat [build_clock_taps clk clk] [build_clock_taps pclk pclk]]

# GATED CLOCKS
# The counters' clock gates are sinks of the taps, and each drives a tree of its own.
set gated {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[clock_is_gate [$inst getMaster]]} {
    lappend gated [[[$inst findITerm GCLK] getNet] getName]
  }
}
utl::info FLW 740 "[llength $gated] gated clock nets."

# TREE BUILDER
# The tree builder builds below the taps and the gates only, so that the trunks stay as built.
# Clock wires are estimated on M5 (19 ohm/um), not at the platform's 51 ohm/um, and LVT buffers
# keep the trees short. The net names go to the tree builder as one string, which keeps the
# escapes of the gated nets' names.
set_wire_rc -clock -layer M5
set ::env(CTS_ARGS) [list -clk_nets [join [concat $taps $gated]] -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L]

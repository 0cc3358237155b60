# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The tiles' clock-to-output arcs come out about 35 ps later than flat timing's paths through
# the tile's netlist (pb_len_err[4] at SS: 399 ps in the view, 365 ps flat at 2.7 fF), so the
# flow repairs hold into the block's registers against an earlier arc.
if {[info exists ::block_flow]} {
  set_timing_derate -early -cell_delay 0.87 [get_cells u_tile*]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# In ps from the mean clock arrival, for each functional clk period (guntur-crc specification,
# section Port budgets): release 1.2 at 1000 and the 1.25 GHz grade at 800, where each clk
# budget keeps its share of the period. The resets, power-good, the off request and the
# crossings are bounded to one functional period. The mode file sets func_period, and shift
# mode keeps its own 10 ns clk.
set block_budgets {
  1000 {rx 450 pb 500 pt_in 400 pt_out 400 scan 500 bound 1000 flow_bound_from_pin 0}
  800  {rx 360 pb 400 pt_in 320 pt_out 320 scan 300 bound 800 flow_bound_from_pin 1}
}
if {![dict exists $block_budgets $func_period]} {
  error "guntur_crc constraints: no port budgets for a functional clk period of $func_period ps"
}
set budget [dict get $block_budgets $func_period]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# APB
# The APB budget holds in every mode, shift included.
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

if {$mode ne "shift"} {
  # LINE INPUTS, SOUTH EDGE
  set_input_delay {*}$outside -max [dict get $budget rx] [get_ports rx_*]
  set_input_delay {*}$outside -min 0 [get_ports rx_*]

  # PACKET BUFFER OUTPUTS, NORTH EDGE
  set_output_delay {*}$outside -max [dict get $budget pb] [get_ports pb_*]
  set_output_delay {*}$outside -min 0 [get_ports pb_*]

  # PASS-THROUGH BUS, WEST IN AND EAST OUT
  set_input_delay {*}$outside -max [dict get $budget pt_in] [get_ports pt_in_*]
  set_input_delay {*}$outside -min 0 [get_ports pt_in_*]
  set_output_delay {*}$outside -max [dict get $budget pt_out] [get_ports pt_out_*]
  set_output_delay {*}$outside -min 0 [get_ports pt_out_*]

  # SCAN DATA
  # Chain 7 joins the tiles' pclk chains, so its ports are timed against pclk.
  set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
  set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
  set_input_delay {*}$outside -max [dict get $budget scan] $clk_scan_in
  set_input_delay {*}$outside -min 0 $clk_scan_in
  set_output_delay {*}$outside -max [dict get $budget scan] $clk_scan_out
  set_output_delay {*}$outside -min 0 $clk_scan_out
  set_input_delay {*}$apb_outside -max 4500 [get_ports {scan_in[7]}]
  set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
  set_output_delay {*}$apb_outside -max 4500 [get_ports {scan_out[7]}]
  set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]

  # ASYNCHRONOUS RESETS
  # Both resets assert asynchronously and reach only reset synchronizers, in the block and in
  # each tile, while test_mode is low. Each is bounded to one clk period from the port and has
  # no hold check.
  # The bound counts from the clock edge at the port: an input delay against the reference
  # register would add that register's clock arrival (about 400 ps in the block, 575 ps in flat
  # timing) to the reset, while -ignore_clock_latency drops the capture clock's, so the same
  # wires read up to 175 ps later flat than in the block. The flow keeps the reference
  # register, since its hold repair on these ports serves the shift mode's removal checks,
  # where the tester drives the resets against the mean clock arrival (SHIFT below).
  # At 0.8 ns the reference arrival (about 650 ps at SS) would leave the wires 150 ps in the
  # flow, so there the bound grows by that arrival and the wires get one period from the pin.
  set clk_bound [dict get $budget bound]
  set pclk_bound [dict get $budget bound]
  if {[info exists ::block_flow]} {
    set_input_delay {*}$outside 0 [get_ports rst_n]
    set_input_delay {*}$apb_outside 0 [get_ports presetn]
    if {[dict get $budget flow_bound_from_pin] && [info exists ::clock_tree_built] && $::clock_tree_built} {
      set clk_bound [expr {$clk_bound + [mean_clock_arrival clk slow]}]
      set pclk_bound [expr {$pclk_bound + [mean_clock_arrival pclk slow]}]
    }
  } else {
    set_input_delay -clock clk 0 [get_ports rst_n]
    set_input_delay -clock pclk 0 [get_ports presetn]
  }
  # One command where both bounds are equal, so that sign-off counts release 1.2's exceptions.
  if {$clk_bound == $pclk_bound} {
    set_max_delay $clk_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
  } else {
    set_max_delay $clk_bound -ignore_clock_latency -from [get_ports rst_n]
    set_max_delay $pclk_bound -ignore_clock_latency -from [get_ports presetn]
  }
  if {![info exists ::block_flow]} {
    set_false_path -hold -from [get_ports {rst_n presetn}]
  }

  # REGULATOR HANDSHAKE
  # The regulator's power-good is asynchronous and enters through two-flop synchronizers on
  # clk and on pclk. The off request leaves a register and is sampled by the regulator
  # without a clock. Both are bounded to one clk period and have no hold check. Power-good
  # counts from the clock edge at the port, as the resets do, and in the flow from the
  # reference register, for the shift mode's hold checks.
  if {[info exists ::block_flow]} {
    set_input_delay {*}$outside 0 [get_ports pwr_rx_good]
  } else {
    set_input_delay -clock clk 0 [get_ports pwr_rx_good]
  }
  set_output_delay {*}$outside 0 [get_ports pwr_rx_off_req]
  set_max_delay $clk_bound -ignore_clock_latency -from [get_ports pwr_rx_good]
  set_max_delay [dict get $budget bound] -ignore_clock_latency -to [get_ports pwr_rx_off_req]
  if {![info exists ::block_flow]} {
    set_false_path -hold -from [get_ports pwr_rx_good]
  }
  set_false_path -hold -to [get_ports pwr_rx_off_req]
} else {
  # SHIFT
  # The tester drives every other port, the resets and power-good included, against clk or
  # pclk at 10 ns.
  set clk_inputs [get_ports {rx_* pt_in_* pwr_rx_good scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode rst_n}]
  set clk_outputs [get_ports {pb_* pt_out_* pwr_rx_off_req scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
  set_input_delay {*}$outside -max 4000 $clk_inputs
  set_input_delay {*}$outside -min 0 $clk_inputs
  set_output_delay {*}$outside -max 4000 $clk_outputs
  set_output_delay {*}$outside -min 0 $clk_outputs

  set_input_delay {*}$apb_outside -max 4000 [get_ports {presetn scan_in[7]}]
  set_input_delay {*}$apb_outside -min 0 [get_ports {presetn scan_in[7]}]
  set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[7]}]
  set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]

  # Power-good still reaches its pclk synchronizer, where the crossing bound of one clk period
  # below would count the tester's 4 ns as well. Here the bound starts after that delay.
  set_max_delay [expr {4000 + [dict get $budget bound]}] -ignore_clock_latency -from [get_ports pwr_rx_good]
}

# CROSSINGS
# Every path between clk and pclk is a handshake through two-flop synchronizers, or a hold
# register that the handshake keeps stable (counter snapshots, sequencer control). Each is
# bounded to one clk period, without clock latency, and has no hold check.
set_max_delay [dict get $budget bound] -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay [dict get $budget bound] -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# In ps from the mean clock arrival, for each functional clk period (guntur-crc specification,
# sections Port budgets and Speed grade 1.25 GHz): release 1.2 at 1000 and the grade at 800,
# each derived from the block's budget. The crossings are bounded to one functional period.
# The mode file sets func_period, and shift mode keeps its own 10 ns clk.
set tile_budgets {
  1000 {rx 500 pb 550 pt_in 550 pt_out 550 pwr 600 scan 550 bound 1000}
  800  {rx 470 pb 450 pt_in 450 pt_out 450 pwr 550 scan 450 bound 800}
}
if {![dict exists $tile_budgets $func_period]} {
  error "crc_tile constraints: no port budgets for a functional clk period of $func_period ps"
}
set budget [dict get $tile_budgets $func_period]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

if {$mode ne "shift"} {
  # LINE INPUTS
  set_input_delay {*}$outside -max [dict get $budget rx] [get_ports rx_*]
  set_input_delay {*}$outside -min 0 [get_ports rx_*]

  # PACKET BUFFER OUTPUTS
  set_output_delay {*}$outside -max [dict get $budget pb] [get_ports pb_*]
  set_output_delay {*}$outside -min 0 [get_ports pb_*]

  # PASS-THROUGH BUS
  set_input_delay {*}$outside -max [dict get $budget pt_in] [get_ports pt_in_*]
  # The flow sets tile_hold_margin to repair these inputs' hold further than the budget, since
  # their routed wires came out up to 20 ps faster than global route had them.
  set pt_in_min [expr {[info exists ::tile_hold_margin] ? -$::tile_hold_margin : 0}]
  set_input_delay {*}$outside -min $pt_in_min [get_ports pt_in_*]
  set_output_delay {*}$outside -max [dict get $budget pt_out] [get_ports pt_out_*]
  set_output_delay {*}$outside -min 0 [get_ports pt_out_*]

  # SEQUENCER
  set_input_delay {*}$outside -max [dict get $budget pwr] [get_ports pwr_*]
  set_input_delay {*}$outside -min 0 [get_ports pwr_*]

  # APB
  set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
  set apb_outputs [get_ports {prdata* pready pslverr}]
  set_input_delay {*}$apb_outside -max 3000 $apb_inputs
  set_input_delay {*}$apb_outside -min 0 $apb_inputs
  set_output_delay {*}$apb_outside -max 5000 $apb_outputs
  set_output_delay {*}$apb_outside -min 0 $apb_outputs

  # SCAN
  # Chain 3 holds the pclk flops, so its ports are timed against pclk.
  set clk_scan [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
  set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
  set_input_delay {*}$outside -max [dict get $budget scan] $clk_scan
  set_input_delay {*}$outside -min 0 $clk_scan
  set_output_delay {*}$outside -max [dict get $budget scan] $clk_scan_out
  set_output_delay {*}$outside -min 0 $clk_scan_out
  set_input_delay {*}$apb_outside -max 3000 [get_ports {scan_in[3]}]
  set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[3]}]
  set_output_delay {*}$apb_outside -max 5000 [get_ports {scan_out[3]}]
  set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[3]}]

  # ASYNCHRONOUS RESETS
  # Both resets assert asynchronously and reach only their synchronizers while test_mode is
  # low, so each is bounded to one clk period and has no hold check.
  set_input_delay {*}$outside 0 [get_ports rst_n]
  set_input_delay {*}$apb_outside 0 [get_ports presetn]
  set_max_delay [dict get $budget bound] -ignore_clock_latency -from [get_ports {rst_n presetn}]
  set_false_path -hold -from [get_ports {rst_n presetn}]
} else {
  # SHIFT
  # The tester drives every port, the resets included, against clk or pclk at 10 ns.
  set clk_inputs [get_ports {rx_* pt_in_* pwr_* scan_in[0] scan_in[1] scan_in[2] scan_en test_mode rst_n}]
  set clk_outputs [get_ports {pb_* pt_out_* scan_out[0] scan_out[1] scan_out[2]}]
  set_input_delay {*}$outside -max 4000 $clk_inputs
  set_input_delay {*}$outside -min 0 $clk_inputs
  set_output_delay {*}$outside -max 4000 $clk_outputs
  set_output_delay {*}$outside -min 0 $clk_outputs

  set apb_inputs [get_ports {psel penable pwrite paddr* pwdata* presetn scan_in[3]}]
  set apb_outputs [get_ports {prdata* pready pslverr scan_out[3]}]
  set_input_delay {*}$apb_outside -max 4000 $apb_inputs
  set_input_delay {*}$apb_outside -min 0 $apb_inputs
  set_output_delay {*}$apb_outside -max 4000 $apb_outputs
  set_output_delay {*}$apb_outside -min 0 $apb_outputs
}

# CROSSINGS
# Every path between clk and pclk is a handshake through two-flop synchronizers, or the
# configuration hold register that the handshake keeps stable. Each is bounded to one clk
# period, without clock latency, and has no hold check.
set_max_delay [dict get $budget bound] -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay [dict get $budget bound] -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

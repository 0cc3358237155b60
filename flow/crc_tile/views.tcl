source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set corner $::env(TILE_VIEW_CORNER)
set views $::env(TILE_VIEWS)

# CONSTRAINTS
# The functional SDC is read without its driving cells, since write_timing_model would count
# the clock port's driver into every arc, and without its derate and clock uncertainty, which
# the block applies. A set_timing_derate of 1.0 after the SDC left pb_len_err[4] 30 ps later
# than its nominal path.
rename ::set_driving_cell ::tile_stock_set_driving_cell
proc ::set_driving_cell {args} {}
rename ::set_timing_derate ::tile_stock_set_timing_derate
proc ::set_timing_derate {args} {}
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# TIMING MODEL
# write_timing_model gives each arc the latest path's delay only, and the block derates it as
# its own cells. The clamps are held open, as in the functional
# mode: with the isolation enable timed, every pb_ arc took its path (about 150 ps after the
# data flop's) and the block's hold checks saw that late arrival. The enable's own path to the
# pb_ pins stays timed in the tile against its output budget, and flat timing covers both.
set_case_analysis 1 [get_pins u_iso_clamp/*/B]
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name crc_tile_$corner $views/crc_tile_$corner.lib

# ABSTRACT
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/crc_tile.lef
}

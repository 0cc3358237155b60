# SWAP ECO OF RELEASE 1.2'S BLOCK
# Master swaps on the router's database, chosen on release 1.2's layouts. On the first layout
# (up to commit 988e80c) this script also took the port buffer of scan_in[4] to HB2xp67; that
# swap is eco_swap_scan_in.tcl, outside the build since the layout with each scan clamp beside
# its tile pin (runs/scan_clamps.rst).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

# THRESHOLD TWINS
# A swap keeps the cell's footprint and its wires, so the routed nets stay as they are. A cell
# on a path short of setup takes its LVT twin; a clock leaf that launches too early for a hold
# check, and whose captures have slack to spare, takes its RVT twin, which is slower.
proc vt_twin {inst from to} {
  if {![regexp "^(.*)_${from}\$" [[$inst getMaster] getName] -> stem]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${stem}_$to]
}

proc lvt_twin {inst} {
  return [vt_twin $inst R L]
}

# Each direction keeps its own messages: FLW 786 and 787 to LVT, FLW 790 and 791 to RVT.
proc swap_to_vt {pattern master to reason} {
  lassign [dict get {L {R 786 787 LVT} R {L 790 791 RVT}} $to] from error info flavour
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
    $inst swapMaster [vt_twin $inst $from $to]
    incr swapped
  }
  if {!$swapped} {
    utl::error FLW $error "ECO: no $master matches $pattern."
  }
  utl::info FLW $info "ECO: $swapped cells of $reason swapped to $flavour."
}

proc swap_to_lvt {pattern master reason} {
  swap_to_vt $pattern $master L $reason
}

proc swap_to_rvt {pattern master reason} {
  swap_to_vt $pattern $master R $reason
}

# EAST COLUMN DELAY CHAIN
# On the first extracted layout of the gated block, the BUFx2 chain in front of the east
# column's tap took 29 to 39 ps a stage against the tree builder's 24 ps, and hold from tile
# 7's pt_out_ missed by up to 20.5 ps; the chain then took its LVT twins, 73 ps earlier at SS.
# With the tile of commit 69bfd29 (scan order by clock gate) the column's registers took their
# clock 69.5 ps before the mean of the block's registers at SS in that build's sign-off, over
# the 50 ps that port registers may stray, while hold into the column kept 49 ps at FF. The
# chain therefore keeps its RVT cells: in what-if timing of that extracted layout the column
# lies about 17 ps before the mean at SS, hold into it keeps 29 ps at FF, and no mode or
# corner changes its worst slack.

# MIDDLE TAP
# The tap over tile 3 takes 15 buffers, the longest chain. Its registers took their clock
# 91 ps after the reference register's at SS, and in shift mode rst_n, which the tester drives
# from the mean arrival and which passes the reset synchronizers there, missed hold at the power
# sequencer's reset_n_q by up to 14.1 ps (2 endpoints). The first five buffers of the chain take
# the LVT twin, about 28 ps earlier at SS; every other mode and corner keeps its worst slack.
foreach index {0 1 2 3 4} {
  swap_to_lvt clk_tap_u_tile3_buffer_A_delay${index}???? BUFx2_ASAP7_75t_R "the tap over tile 3 (buffer $index)"
}

# TILE 7'S CLOCK PIN
# On the balanced-trunk layout (commit 62378d7) the buffer in front of tile 7's clock pin, a
# BUFx2 that drives the wire to the pin, took 48 ps at FF, and tile 7 took its clock about
# 10 ps after tile 6. Hold from rx_ into tile 7 then kept 5 ps at FF on only a few bits in the
# block and missed by 9.6 ps in flat timing. The buffer takes its LVT twin: in the extracted
# timing every rx_ bit of tile 7 then keeps over 5 ps at FF.
swap_to_lvt u_tile7_clk_isolation* BUFx2_ASAP7_75t_R "tile 7's clock pin"

# PCLK RESET SYNCHRONIZER AND PWR_RX_GOOD
# On the same layout, in shift mode at FF, the removal of presetn at the pclk reset
# synchronizer missed by 9.1 ps and the hold of pwr_rx_good at its first synchronizer stage by
# 1.2 ps. The pclk tap over tile 3, which clocks the reset synchronizer, takes the LVT twin of
# its isolation buffer and first two delay buffers, which brings it about 11 ps earlier at FF,
# and the first stage takes the LVT flop, whose hold time is shorter. In the extracted timing
# the two read +1.5 and +0.3 ps, and no other endpoint falls below +1.1 ps in any mode.
swap_to_lvt pclk_tap_u_tile3_buffer_A_isolation* BUFx2_ASAP7_75t_R "the pclk tap over tile 3"
foreach index {0 1} {
  swap_to_lvt pclk_tap_u_tile3_buffer_A_delay${index}???? BUFx2_ASAP7_75t_R "the pclk tap over tile 3 (buffer $index)"
}
swap_to_lvt {u_power_seq/u_good_sync/meta_q$_DFF_P_} DFFHQNx1_ASAP7_75t_R "the pwr_rx_good synchronizer's first stage"

# FABRIC WRITE DATA IN THE PCLK CHAIN
# With the pclk tap over tile 3 brought earlier for the reset synchronizer (above), the scan
# hop from the fabric's u_fabric/bus_pwdata[25], on that tap's leaf clkbuf_3_5_0, to
# u_fabric/counter_psel[7], on the tap over tile 4, launched 94 ps before its capture at SS.
# In the clean build of commit 69bfd29 it missed hold at SS by 1.2 ps in every mode, the
# block's only slack miss. The leaf buffer, an LVT BUFx8 that clocks 14 fabric flops, takes
# its RVT twin. In what-if timing of that extracted layout the hop keeps +8.4 ps at SS and +9.3 ps at
# FF, no other pclk endpoint changes its place among the worst (at least +35.8 ps at SS and
# +6.6 ps at FF), and the worst setup and the clk group are unchanged in every mode.
swap_to_rvt clkbuf_3_5_0_pclk_tap_u_tile3 BUFx8_ASAP7_75t_L "the fabric's pclk leaf over tile 3"

# ISOLATION ENABLE TO THE SCAN OUTPUTS
# The power sequencer's iso_q sits under the tap over tile 4 and launches about 15 ps after
# the reference register at SS, and its enable crosses the strip to the clamps in front of
# scan_out[4:0]. On the gated layout of 22da7db setup there kept 7.8 ps in the block, and
# flat timing, whose reference register lies inside a tile, missed it by 33.9 ps. Every RVT
# cell on those paths takes its LVT twin. Timed on that extracted layout, 11 cells were
# swapped, the block's worst setup at SS went from +7.8 to +79.4 ps, and hold kept its worst
# slack in every mode and corner.
set swapped 0
set cells [dict create]
foreach path_end [find_timing_paths -from [get_pins {u_power_seq/iso_q*/CLK}] -to [get_ports {scan_out*}] \
    -group_path_count 64 -endpoint_path_count 8] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port]} {
      dict set cells [sta::sta_to_db_inst [$pin instance]] 1
    }
  }
}
foreach inst [dict keys $cells] {
  set twin [lvt_twin $inst]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
if {!$swapped} {
  utl::error FLW 788 "ECO: no RVT cell on the paths from iso_q to the scan outputs."
}
utl::info FLW 789 "ECO: $swapped cells on the paths from iso_q to the scan outputs swapped to LVT."

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

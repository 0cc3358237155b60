# PORT BUFFER OF SCAN_IN[4] ON RELEASE 1.2'S FIRST LAYOUT
# Outside the build. Up to commit 988e80c this swap was part of eco_swap.tcl, on the first
# layout; it runs on that layout's router database after eco_swap.tcl, since the buffer lies on
# none of the paths whose cells eco_swap.tcl picks by timing. On the layout with each scan clamp beside its tile pin the
# router reached the BUFx2's output at a point that HB2xp67's pin does not cover, so the swap
# left net1290 open and shorted inside the cell (sign-off's lvs). Without it, flat timing of
# that layout holds scan_in[4] into tile 0 by +15.4 ps at FF, and no scan input by less than
# +4.2 ps (runs/scan_clamps.rst).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

# SCAN INPUT 4
# Flat timing counts the scan inputs' budgets from a register inside tile 5, and tile 0's
# first chain flops take their clock about 50 ps after it at FF. On the swap ECO of commit
# 32bd181 (on the clean build of 69bfd29) scan_in[4], which enters tile 0's first chain, missed
# hold at FF in flat timing by 0.6 ps (1.4 ps before that ECO), while the block's own timing
# through the tile's fast view kept 3.6 ps. Its port buffer takes the kit's HB2xp67, which has
# the BUFx2 footprint and pin shapes under the router's vias on that cell (the line inputs get
# it at the clock tree stage). With the swap, flat timing of that extracted layout passes
# at FF with +1.1 ps in func and shift.
proc port_buffer {port master} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set loads [lmap iterm [[$bterm getNet] getITerms] {$iterm getInst}]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMaster] getName] ne $master} {
    utl::error FLW 792 "ECO: $port does not drive one $master."
  }
  return [lindex $loads 0]
}
set buffer [port_buffer scan_in\[4\] BUFx2_ASAP7_75t_R]
$buffer swapMaster [[ord::get_db] findMaster HB2xp67_ASAP7_75t_R]
utl::info FLW 796 "ECO: [$buffer getName], the port buffer of scan_in\[4\], swapped to HB2xp67_ASAP7_75t_R."

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

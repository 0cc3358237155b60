# CLOCK MOVES OF THE GRADE'S HOLD ECO
# In shift mode the tester drives power-good against the mean clock arrival, and its clk
# synchronizer (u_power_seq/u_good_sync) sits on a leaf of tile 3's tap that comes about 55 ps
# after the reference register at FF, so the stage's timing found its first register 18.9 ps
# short of hold there. A delay cell cannot mend it: power-good's bound in shift mode leaves the
# same path 53 ps of setup at SS, and a HB2xp67 in front of it took 75 ps. The bound ignores
# the capture clock, so both registers of the synchronizer take their clock from the root
# buffer of the tap's tree instead, about 35 ps earlier at FF, and keep their own skew. In a
# timing trial on the routed block this gave the first register +16.1 ps of hold at FF in
# shift mode and no new worst path in any mode (runs/guntur_crc_1g25.rst, section Hold ECO).
# Each entry: the registers' name patterns, and the output pin that drives their new clock net.
set clock_moves {
  {u_power_seq/u_good_sync/meta_q* u_power_seq/u_good_sync/q*} clkbuf_0_clk_tap_u_tile3/Y
}

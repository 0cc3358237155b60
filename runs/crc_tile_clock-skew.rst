crc_tile: port registers clocked early
======================================

The first run to global route clocked the pass-through registers 42 to 58 ps before the mean
arrival of ``clk`` at SS. Sign-off holds every register on a port path to 5% of the period
(50 ps) from the mean at every corner. The tree's own report showed where the time went::

   1    6.5  103.2   52.3  130.5 ^ u_clock_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
   4   19.0   33.4   59.2  189.8 ^ clkbuf_0_switched_clk/Y (BUFx16f_ASAP7_75t_R)
   ...
   1    2.6   10.8   25.8  170.0 ^ delaybuf_4_clk/Y (BUFx16f_ASAP7_75t_R)
   [INFO CTS-0036]  inserted 5 delay buffers

Diagnosis
---------

The clock has two branches: the switched tree (3,134 registers) behind the clock gate, and
the always-on registers of the band (459, most of them the pass-through register) on the free
clock. The mean is set by the switched tree. Two things made the builder balance the branches
wrongly:

- The RTL instantiates ICGx1, which drives the root buffer of the switched tree with a 103 ps
  edge at SS. Its delay (52 ps) and the slow edge into the next buffer are larger than the
  builder assumes, and the resizer may not size ICG cells.
- The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to M6, where M5
  has 19 ohm/um.

The tree builder was run alone on the placed database with each change, and the arrivals
measured the way sign-off measures them (midway between early and late, against the mean of
all ``clk`` registers):

============================== ========== ================= ================= ==============
tree                           mean at SS pass-through (SS) pass-through (FF) ``rx_`` registers
============================== ========== ================= ================= ==============
ICGx1, platform wire estimate  350 ps     -57 to -42 ps     -31 to -16 ps     +3 to +16 ps
ICGx1, M5 estimate             355 ps     -57 to -45 ps     -24 to -12 ps     +5 to +13 ps
ICGx5p33DC, M5 estimate        299 ps     -26 to -14 ps     -16 to -4 ps      0 to +9 ps
ICGx4 (RVT), M5 estimate       312 ps     -15 to -3 ps      -8 to +3 ps       -1 to +7 ps
ICGx4 (LVT), LVT buffers, M5   246 ps     -9 to +2 ps       -6 to +5 ps       -1 to +6 ps
============================== ========== ================= ================= ==============

Fix
---

Before the tree is built, the clock gate becomes ICGx4_ASAP7_75t_L and clock wires are
estimated on M5 (``flow/crc_tile/clock.tcl``). The tree uses LVT buffers (BUFx16f and
BUFx24). The flops stay RVT. The builder still inserts five delay buffers ahead of the
always-on branch, which now match the gated branch.

======================================= =================== ===================
figure (global route)                   before              after
======================================= =================== ===================
mean clk arrival, SS / FF               349.5 / 188.2 ps    246.2 / 145.4 ps
pass-through registers from mean, SS    -58 to -42 ps       -9 to +2 ps
rx_input and rx_output from mean, SS    +3 to +16 ps        -1 to +6 ps
pclk registers from mean, SS            not measured        within 1.5 ps
worst setup slack at SS                 +66.6 ps            +23.6 ps
worst hold slack at FF                  +9.7 ps             +10.2 ps
hold buffers                            857                 1,081
overflow                                0                   0
======================================= =================== ===================

Notes
-----

- The worst setup path is now ``pwr_iso_q`` through the clamps to ``pb_data`` (+23.6 ps).
  That register gained nothing from the early band clock any more. Its net fans out to the
  clamps through a BUFx16f that drives 83 of them with a 168 ps edge.
- Hold buffers rose, not fell. The ports' minimum delay is 0 from the mean arrival, so an input
  needs about 10% of the insertion delay (the early and late derates), the 8 ps uncertainty and
  the flop's hold time from its own path. The early pass-through clock used to provide that.
  Most of the buffers sit in front of the SI pins of the rx_input and pass-through flops. SI
  holds the flop's own D net until the chains are stitched, and its hold time at SS is 12 ps
  against -12 ps for D.
- All figures here are from placement or global-route parasitics. The routed figures are in
  the sign-off record.

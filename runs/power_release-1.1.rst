=====================================
guntur_crc: power of release 1.1
=====================================

Release 1.1's layout was measured before any power was recovered, on the clean release build
of commit 2146902 (runs/release-1.1.rst), by ``scripts/power_table.py`` (``make power-table
POWER_BUILD=<that build>``, then ``POWER_REUSE=1`` for the tables from its simulations). The
groups are sign-off's own figures. Units and rails regroup sign-off's instance lists, so they
have its activity and parasitics. The modes come from Icarus runs of the final netlists, with
their activity read into OpenSTA at the typical corner with the extracted parasitics.

Groups and rails
================

Sign-off reads 148.44 mW on the peak workload, 17.04 mW in each tile and 12.10 mW in the
block's own cells. The tile draws 13.95 mW from VDD_RX and 3.10 mW from VDD.

.. code-block:: text

   crc_tile     power 17.0424  clock 4.0914  sequential 6.2393  combinational 6.7117  leakage 0.0111
   guntur_crc   power 148.4423  own 12.1031  clock 3.9754  sequential 6.1274  combinational 2.0003

   crc_tile                       VDD_RX   13.9466
   crc_tile                       VDD       3.0958
   guntur_crc own                 VDD      12.1031
   guntur_crc own + 8 x crc_tile  VDD_RX  111.5729
   guntur_crc own + 8 x crc_tile  VDD      36.8694

Units
=====

===================  ==========  ==========  ==========  ==========
Unit (mW)            Flops       Clock tree  Other       Total
===================  ==========  ==========  ==========  ==========
tile clock tree                  4.087                   4.087
u_combine_tree       2.101                   2.521       4.622
u_channel_state      1.989                   0.623       2.612
u_frame_check        0.192                   1.261       1.453
u_lane_partial       0.667                   0.385       1.052
u_passthru           0.821                   0.162       0.983
tile hold buffers                            0.788       0.788
block clock tree                 3.975                   3.975
block top level                              1.233       1.233
u_edge_west, east    1.752                   0.310       2.063
u_counters0 to 7     4.326                   0.100       4.426
block hold buffers                           0.353       0.353
===================  ==========  ==========  ==========  ==========

From the flops of these units: the 800 per-channel flops of a tile draw 0.90 mW, at about
1.1 uW each although one channel is written a cycle, and the counters' 1,280 hold flops
draw 1.55 mW and their 1,280 counter flops 1.56 mW, while a snapshot loads the hold
registers once.

Modes
=====

The bench (tests/power/power_tb.sv) drives the final block netlist with the eight tile
netlists. Peak is back-to-back 5-byte frames on all sixteen channels of every port. Idle has
no frames. Standby is the sequencer driven to OFF over APB, with the power-good dropped. The
pass-through bus carries random data with valid in every cycle in all three. Windows start 200
cycles after the mode is reached and last 250 ns (peak) and 2,000 ns (idle, standby); tile
figures are u_tile0's, counted eight times.

=========  ======  ==========  ==========  ============
Mode       Rail    Tile (mW)   Own (mW)    Block (mW)
=========  ======  ==========  ==========  ============
peak       VDD_RX  15.470      0           123.759
peak       VDD     3.110       11.711      36.589
idle       VDD_RX  7.308       0           58.464
idle       VDD     3.011       10.818      34.905
standby    VDD_RX  off         0           off
standby    VDD     3.004       10.815      34.847
=========  ======  ==========  ==========  ============

The peak window reads 160.35 mW, 8.0% above sign-off's figure, because sign-off averages its
whole bench run, bring-up and final reset included, with the bus valid in 87% of cycles. In
standby the switched logic was simulated as live, not unknown, so that its activity counts;
its cells are left out because the rail is off. The block's runs leave 2.74% of pins without
activity (limit 5%), and which pins those are was not looked into. Glitches are not counted.

What this says
==============

- Idle VDD_RX is half the peak figure: with no frames, the datapath's flops and tree still
  clock every cycle.
- In standby 34.8 mW stays on VDD, mostly the pass-through bus, its tree and the block's own
  clock tree, which keep running.
- The flops that reload their own value are the first recovery: the channel state, the
  counters and their hold registers (guntur-crc specification, section Power recovery).

Not run
=======

- The peak simulation of the first run was stopped about 280 ns into its window, since Icarus
  runs the eight tile netlists at about 27 ns a minute at full traffic; the tables come from
  its first 250 ns. A clean run with the 250 ns window has not been made on this build.
- Only u_tile0 is dumped in the modes.

The self-test (``make power-table-selftest``) made the script fail on each bad input: a report
without ``clock_power_mw``, an instance list 200 cells short, a line that does not parse, a
missing SPEF, and a VCD with activity on the clock only.

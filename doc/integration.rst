============================
guntur-crc integration notes
============================

``guntur_crc`` is one ASAP7 block of about 740 um by 100 um, placed once on the chip. Its line
inputs are on the south edge below each port's tile, its packet-buffer outputs, APB, power
handshake, clocks, resets and scan pins on the north edge, and the pass-through bus on the west
and east edges. Ports and registers are specified in guntur-crc interface.


Regulator handshake
===================

The block asks the board's regulator to drop VDD_RX with ``pwr_rx_off_req`` and watches
``pwr_rx_good``, which it synchronizes to ``clk``. Software requests standby through PWR_CTRL
and reads the state in PWR_STATUS and PWR_EVENT.

The regulator must meet these rules:

- ``pwr_rx_good`` is high only while VDD_RX is within its operating range.
- ``pwr_rx_good`` falls at least 8 clk cycles (8 ns) before VDD_RX leaves its range, for a
  requested drop and for any other. The block closes its clamps within 6 cycles of the fall,
  as derived in guntur-crc specification, section Power sequencer. In the four-state netlist
  simulation (``make fourstate-rail``, commit 539062b) a rail forced unknown at the fall itself
  put unknowns on ``pb_`` at 4 clk edges and left the counters unknown, while a rail forced
  unknown 8 cycles after the fall left every clamped output at 0.
- After ``pwr_rx_off_req`` rises, the regulator either leaves the rail up or drops
  ``pwr_rx_good`` within 1,024 clk cycles (1.024 us). The block holds the request at least that
  long. A later drop is still safe, but it cuts short the following wake and sets PG_LOST.
- After ``pwr_rx_off_req`` falls, the regulator brings the rail back. The block waits until
  ``pwr_rx_good`` has been high for 256 consecutive clk cycles, and any low sample in that time
  restarts the count.

``clk`` must keep running in standby, because the sequencer, counters and pass-through use it.


Clocks and resets
=================

===========  =================================  =============================================
Port         Requirement                        Notes
===========  =================================  =============================================
``clk``      1.0 ns, 10 ns in scan shift        enters at the middle of the north edge
``pclk``     10 ns, asynchronous to ``clk``     enters at the middle of the north edge
``rst_n``    low for at least 64 clk cycles     asynchronous, with ``clk`` running
``presetn``  low for at least 4 pclk cycles     asynchronous, with ``pclk`` running
===========  =================================  =============================================

Both resets are synchronized inside the block and may be asserted and released in any order.
The flops behind the synchronizers reset synchronously, so each reset acts only while its clock
runs. ``test_mode`` and ``scan_en`` must be 0 in functional operation.

Port budgets are counted from the mean clock arrival at the block's registers, with inputs
driven by BUFx2_ASAP7_75t_R and outputs loaded with 5 fF:

==============================  ======================  =================
Ports                           Budget                  Clock
==============================  ======================  =================
``rx_*`` inputs                 0.45 ns                 clk
``pb_*`` outputs                0.50 ns                 clk
``pt_in_*``, ``pt_out_*``       0.40 ns                 clk
APB                             4.5 ns                  pclk
every port in scan shift        4.0 ns                  clk, pclk at 10 ns
``rst_n``, ``presetn``,         asynchronous
``pwr_rx_good``
==============================  ======================  =================


Packet buffer
=============

The packet buffer must close a channel's open frame on ``pb_abort`` and ignore an abort for a
channel with no open frame. One word can carry an abort and several frame ends. While VDD_RX is
off every ``pb_`` output is 0.


Pass-through bus
================

A word on ``pt_in_`` leaves on ``pt_out_`` exactly 10 clk cycles later, in standby too. The
385 pins of each side edge lie on M4 and M6 over 30 um near the north end of the die, bit for
bit at the same height on both sides, as the LEF gives them. ``rst_n`` drops words in flight.


Bumps and power
===============

The block sits on the package's 50 um bump array so that its 30 sites fall at x = 26.6 + 50i
(i = 0 to 14) and y = 25.8 or 75.8 um in block coordinates, centred on the die. The block fixes
which of them carry VDD, VDD_RX and VSS (10 each), and delivers the assignment as its bump view
(``signoff/guntur_crc.bumps.toml``, four source points on each M9 strap under a bump's pad).
The pattern is described in guntur-crc specification, section Power grid and bumps.

Static drop within the block, from the bumps to the cells, is held to 3% at 1.25 times the peak
workload's power. Drop in the package and the board is outside that figure. VDD and VDD_RX are
at the same voltage at every corner (0.63, 0.70 and 0.77 V), so no level shifters are needed.


Scan
====

The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. Each chain lies in
one power domain and one clock (VDD_RX on ``clk``, VDD on ``clk`` or VDD on ``pclk``). The kind
and length of each chain are delivered with the netlist. Shift runs at 10 ns on both clocks with
``scan_en`` and ``test_mode`` at 1. ``test_mode`` holds isolation open and the switched clock
on, so VDD_RX must be up during scan test. The chip must not join chains of different kinds.
Each ``scan_in`` pin lies on the north edge above the tile that its chain enters, the
``scan_out`` pins in the middle of that edge.


Power intent
============

The UPF (upf/guntur_crc.upf, which loads upf/crc_tile.upf for each tile) describes:

- supplies VDD, VDD_RX and VSS
- the always-on domain on VDD (the block's own logic and each tile's north band) and one
  switched domain on VDD_RX per tile
- the isolation of every switched output by AND clamps to 0, placed in the always-on domain and
  enabled by the tile's registered ``pwr_iso`` (active high). The clamps are instantiated in the
  RTL.
- no level shifters, no power switch (the regulator drops the rail) and no retention
- two power states: both rails on, and VDD_RX off with VDD on

The chip's UPF loads the block's and connects its supplies.


Hand-off views
==============

``make tile-views`` and ``make block-final`` build these views. The block's own LEF and
Liberty are not built yet.

===============  ==========================================================================
View             Contents
===============  ==========================================================================
GDS              tile (``build/crc_tile/views/crc_tile.gds``) and block, the tiles merged
LEF              tile abstract with pins and obstructions
Liberty          tile timing models at SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C,
                 each written in a session with one corner, from an SDC without the clock
                 port's driving cell
netlist          final Verilog netlist of both levels, with scan, and each level's chain
                 table (``scan_chains.csv``: chain, kind, length, inversion, ports)
SPEF             parasitics of both levels (ASAP7 has one RC set)
SDC              func, standby and shift constraints of both levels (``constraints/``)
UPF              power intent of both levels (``upf/``)
bump view        the block's assignment of VDD, VDD_RX and VSS to bump sites
database         tile and block OpenROAD databases
===============  ==========================================================================

============================
guntur-crc integration notes
============================

``guntur_crc`` is one ASAP7 block of 746.3 um by 100.4 um, placed once on the chip. Its eight
tiles ``crc_tile``, one per port, sit in a row along the south edge, with an edge register of
the pass-through bus in a column at each side and the counters, APB fabric and power sequencer
in a strip along the north edge. The tiles' datapaths run on VDD_RX, which the board's
regulator drops in standby, and everything else runs on VDD. Ports and registers are specified
in guntur-crc interface, and the behaviour behind them in guntur-crc specification.


Pins and clocks
===============

Each pin is placed next to the logic it serves:

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - Pins
     - Edge
     - Layer
     - Position
   * - ``rx_*``
     - south
     - M5
     - below the tile of their port
   * - ``pb_*``
     - north
     - M5
     - above the tile of their port
   * - ``pt_in_*``, ``pt_out_*``
     - west, east
     - M4, M6
     - y = 53.7 to 83.7 um, each bit at the same height and on the same layer on both sides
   * - ``scan_in``, ``scan_out``
     - north
     - M5
     - above the tile where the chain enters or leaves
   * - clocks, resets, APB, ``pwr_*``, ``scan_en``, ``test_mode``
     - north
     - M7
     - in the middle of the edge, around ``clk``

========  ==============================  ========================================
Clock     Period                          Pin
========  ==============================  ========================================
``clk``   1.0 ns, 10 ns in scan shift     M7, at the centre of the north edge
``pclk``  10 ns, asynchronous to ``clk``  M7, near the centre of the north edge
========  ==============================  ========================================

Both clock trees are inside the block. The Liberty views give each clock pin's insertion delay
to the registers, the tiles' registers included, as ``min_clock_tree_path`` and
``max_clock_tree_path``. The registers take the rising edge, and the chip's tree is balanced
against these figures:

.. table:: Insertion delay from the clock pin to the registers at the rising edge (ps), from
   the views of release 1.2 (``make gated-views`` on its block with the scan clamps beside
   their pins, runs/scan_clamps.rst)

   ==================  =======  =======  ========  ========
   Corner              clk min  clk max  pclk min  pclk max
   ==================  =======  =======  ========  ========
   SS 0.63 V 100 C     465.9    591.8    359.9     431.6
   TT 0.70 V 25 C      348.6    425.1    280.1     329.6
   FF 0.77 V 0 C       279.6    334.8    228.5     270.7
   ==================  =======  =======  ========  ========

Release 1.1's views read clk 396.6 / 465.6 ps and pclk 305.3 / 364.6 ps at SS, so a chip
tree balanced for release 1.1 must be balanced again: release 1.2's clk paths are about 70 ps
longer at the shortest and 125 ps at the longest. The block's tree and the tiles were both
built again for the gated layout (runs/guntur_crc_power-recovery.rst,
runs/guntur_crc_hold-buffers.rst).

===========  ================================  ===========================
Reset        Minimum low time                  Clock that must run
===========  ================================  ===========================
``rst_n``    64 clk cycles                     ``clk``
``presetn``  4 pclk cycles                     ``pclk``
===========  ================================  ===========================

Both resets assert asynchronously, are synchronized inside the block and may be released in
any order. The flops behind the synchronizers reset synchronously, so a reset acts only while
its clock runs. Both clocks must keep running in standby. ``scan_en`` and ``test_mode`` are held
at 0 in functional operation.


Packet buffer and pass-through bus
==================================

A line word sampled from ``rx_`` at clk edge n is sampled by the packet buffer from ``pb_`` at
edge n+7, with no backpressure. The packet buffer must close a channel's open frame on
``pb_abort`` and ignore an abort for a channel with no open frame. A word on ``pt_in_`` leaves
on ``pt_out_`` exactly 10 clk cycles later, in standby too, and ``rst_n`` drops the words in
flight.


Port budgets
============

A budget is the time the chip may take outside the block, counted from the mean clock arrival
at the block's registers. Minimum delays are 0, inputs are driven by BUFx2_ASAP7_75t_R and
outputs are loaded with 5 fF. Standby is timed as func with isolation on and the switched clock
stopped in every tile.

.. list-table::
   :header-rows: 1
   :widths: 38 10 26 26

   * - Ports
     - Clock
     - func and standby (ns)
     - shift (ns)
   * - ``rx_*`` inputs
     - clk
     - 0.45
     - 4.0
   * - ``pb_*`` outputs
     - clk
     - 0.50
     - 4.0
   * - ``pt_in_*``, ``pt_out_*``
     - clk
     - 0.40
     - 4.0
   * - APB (``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``prdata``, ``pready``,
       ``pslverr``)
     - pclk
     - 4.5
     - 4.5
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - clk
     - 0.50
     - 4.0
   * - ``scan_in[7]``, ``scan_out[7]``
     - pclk
     - 4.5
     - 4.0
   * - ``scan_en``, ``test_mode``
     - clk
     - held at 0
     - 4.0, held at 1
   * - ``rst_n``, ``pwr_rx_good``, ``pwr_rx_off_req``
     - clk
     - 1.0 maximum delay
     - 4.0
   * - ``presetn``
     - pclk
     - 1.0 maximum delay
     - 4.0

The resets and ``pwr_rx_good`` are asynchronous. Outside shift, each is bounded by its maximum
delay from the pin, counted from the clock edge at the pin without insertion delay, to its
synchronizer, and ``pwr_rx_off_req`` from its register, without a hold check. The bound reads
the same in the block and in flat timing.
Setup uncertainty is 30 ps and hold uncertainty 8 ps, with 5% OCV at SS and FF.


Power sequence and regulator handshake
======================================

Software writes PWR_CTRL.STANDBY to 1 for standby and to 0 for the wake. The sequencer runs on
``clk`` and reads STANDBY and ``pwr_rx_good`` through two-flop synchronizers (guntur-crc
specification, section Power sequencer). At the pins a standby and its wake look like this:

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Step
     - clk cycles
     - At the pins
   * - drain
     - 48
     - line words are dropped, and each open channel is closed by an abort-only word on ``pb_``
   * - isolate, stop the switched clock, reset
     - 3
     - ``pb_`` is clamped to 0 from the second of these cycles
   * - request
     - 1,024
     - ``pwr_rx_off_req`` at 1
   * - off
     - until STANDBY is 0
     - ``pwr_rx_off_req`` at 1, and the regulator may drop VDD_RX
   * - wait for the rail
     - 256 at least
     - ``pwr_rx_off_req`` at 0 until the synchronized ``pwr_rx_good`` has been high for 256
       cycles in a row
   * - switched logic in reset with its clock on
     - 16
     - ``pb_`` still clamped
   * - release isolation
     - 1
     - ``pb_valid`` at 0, since the switched logic is still in reset
   * - flush
     - 48
     - sixteen abort-only words for each port on ``pb_``
   * - active
     -
     - line words are accepted from the next cycle

So ``pwr_rx_off_req`` rises 51 clk cycles after the sequencer leaves its active state, two
cycles after the clamps close. Line words are accepted again about 325 clk cycles after
``pwr_rx_good`` rises. After ``rst_n`` the sequencer starts in the wait with the request at 0,
so at power-up the block asks for the rail and waits for power-good as in a wake.

The regulator must meet these rules:

- ``pwr_rx_good`` is high only while VDD_RX is within its operating range.
- ``pwr_rx_good`` falls at least 8 clk cycles (8 ns at 1.0 GHz, 6.4 ns at 1.25 GHz) before
  VDD_RX leaves its range, for a requested drop and for any other. The block closes its clamps within 6 cycles of the fall,
  and the other 2 cover skew between the regulator's power-good and its rail. In four-state
  runs of the final netlists (``make fourstate-final``, release 1.0), a rail lost 8 cycles
  after the fall leaves ``pb_`` and the counters defined. A rail lost at the fall itself puts
  unknowns on ``pb_`` at clk edges 1 to 4 after it and leaves every port's counters unknown.
- After ``pwr_rx_off_req`` rises, the regulator either keeps the rail up or drops
  ``pwr_rx_good`` within 1,024 clk cycles (1,024 ns at 1.0 GHz, 819.2 ns at 1.25 GHz), which
  is how long the block holds the request. A
  later drop is still safe, but it cuts short the following wake and sets PWR_EVENT.PG_LOST.
- After ``pwr_rx_off_req`` falls, the regulator brings the rail back. Any low sample of
  ``pwr_rx_good`` during the wait restarts its count, and the wake goes on once it has been
  high for 256 clk cycles (256 ns at 1.0 GHz, 204.8 ns at 1.25 GHz). A regulator whose
  power-good can still fall after that, within its soft-start, cuts the wake short and sets
  PG_LOST.

``pwr_rx_off_req`` leaves a register and does not glitch. When
power-good falls at any other time, the sequencer isolates at once, stops the switched clock,
asserts the reset, sets PG_LOST and goes back to the wait. Isolation is never released while
the synchronized power-good is low.


Isolation and standby outputs
=============================

The clamps are kit AND gates in the always-on logic, written in the RTL, on every ``pb_``
output of each tile and on the five scan chains that end on VDD_RX. They hold 0 from the
isolate step until isolation is released in the wake, and after any loss of power-good.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Outputs
     - In standby
   * - ``pb_*``, data and channel included
     - 0
   * - ``scan_out[4:0]`` (VDD_RX chains)
     - 0
   * - ``scan_out[7:5]`` (VDD chains)
     - driven by their last flop
   * - ``pt_out_*``
     - the pass-through bus, as in operation
   * - ``prdata``, ``pready``, ``pslverr``
     - APB as in operation, with the counters unchanged and PWR_STATUS.RX_OFF at 1 once the
       sequencer is off
   * - ``pwr_rx_off_req``
     - 1 while the sequencer requests or holds the rail off

The line inputs are ignored in standby. The UPF describes the clamps, and no tool may add
isolation cells. In the tile, ``iso_rx_out`` is ``u_iso_clamp`` on every output of the switched
units but ``scan_out[1:0]``, which scan stitching drives from the switched chains 0 and 1 after
synthesis and which leave the tile unclamped with VDD_RX as their driver supply. In the block,
``iso_rx_scan`` isolates each tile's ``scan_out[1:0]`` in the parent, by ``u_scan_clamp`` on
``pwr_iso``: each of these sixteen pins drives its clamp gate alone, which the block's flow
fixes beside the pin, on a net that no repair may buffer. The UPF's two power states are both
rails on, and VDD_RX off with VDD on. There is no power switch (the regulator drops the rail),
no retention and no level shifter, since both rails are at the same voltage at every corner. The
chip's UPF loads ``upf/guntur_crc.upf``, which loads ``upf/crc_tile.upf`` for each tile, and
connects VDD, VDD_RX and VSS.


Bumps
=====

Two rows of the package's 50 um array lie under the die, 15 sites each. In block coordinates,
from the die's lower-left corner, site i (0 to 14, west to east) is at x = 23.2 + 50i um, and
the south row is at y = 25.2 um and the north row at y = 75.2 um, which centres the array on
the 746.3 by 100.4 um die. The chip must place the block so that the package's bumps land on
these sites. VSS and VDD_RX alternate in a checkerboard, and VDD takes six sites, one beside
each edge column and four over the strip:

=====  ======  ==================================================================
Row    y (um)  Nets of sites 0 to 14
=====  ======  ==================================================================
north  75.2    VSS, VSS, VDD_RX, VDD, VDD_RX, VDD, VDD_RX, VSS, VDD_RX, VSS,
               VDD_RX, VDD, VDD_RX, VSS, VDD
south  25.2    VDD, VDD_RX, VSS, VDD_RX, VSS, VDD_RX, VSS, VDD_RX, VSS, VDD, VSS,
               VDD_RX, VSS, VDD_RX, VSS
=====  ======  ==================================================================

VSS and VDD_RX have 12 sites each and VDD 6, in proportion to the current that each returns or
carries. The pads are 16 um. ``flow/guntur_crc/bumps.tcl`` fixes the pattern and gives each
bump to sign-off as four points along each M9 strap of its net under its pad
(``signoff/guntur_crc.bumps.toml``), eight or twelve a site.

Static drop from the bumps to the cells is held to 3% at 1.25 times the peak workload's power
(guntur-crc specification, section Power grid and bumps), and drop in the package and board is
outside it. In release 1.2 the peak workload draws 132.0 mW, 124.8 mW of it in the tiles
(release 1.1: 148.4 and 136.3 mW).


Power
=====

Power is at the typical corner (0.70 V, 25 C) with the extracted parasitics. The peak workload
is back-to-back minimum-length frames on every channel of every port. Idle has no frames, and
standby has VDD_RX off and isolation on. The pass-through bus carries random data in every cycle
in all three, and VDD_RX draws nothing in standby. The figures come from simulations of each
release's final netlists (``make gated-power-table`` on release 1.2's block with the scan clamps
beside their pins, runs/scan_clamps.rst; runs/power_release-1.1.rst). Sign-off reads 132.0 mW
for release 1.2 and 148.4 mW for release 1.1 on its own workload run, whose bus is valid in 87%
of cycles.

=========  ===================  ===================  ===================  ===================
Mode       VDD_RX, 1.2 (mW)     VDD, 1.2 (mW)        VDD_RX, 1.1 (mW)     VDD, 1.1 (mW)
=========  ===================  ===================  ===================  ===================
peak       110.8                33.4                 123.8                36.6
idle       45.8                 30.8                 58.5                 34.9
standby    off                  30.7                 off                  34.8
=========  ===================  ===================  ===================  ===================


Scan
====

The block has eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. Each chain lies in one
power domain and on one clock, and the chip must not join chains of different kinds.

=====  ===============  ======  ========
Chain  Kind             Flops   Inverts
=====  ===============  ======  ========
0 - 3  VDD_RX on clk    5,014   no
4      VDD_RX on clk    5,016   no
5      VDD on clk       3,917   yes
6      VDD on clk       3,918   no
7      VDD on pclk      2,498   no
=====  ===============  ======  ========

Chain 5 returns the complement of what is shifted in. Shift runs with ``scan_en`` and
``test_mode`` at 1 and both clocks at 100 MHz. ``test_mode`` holds the clamps open and the
switched clock on, so VDD_RX must be up for scan test. The longest chain has 5,016 flops, so
one load takes 5,016 shift cycles, 50.2 us.


Hand-off views
==============

``make views`` builds every view into ``build/views/guntur_crc/`` and
``build/views/crc_tile/``, running ``make tile-views`` and ``make block-final`` first when their
inputs have changed. Each LEF and Liberty view is read back and checked against the pin list and
its corner's voltage before it is kept. ``make views-check`` compares the committed pin and bump
views under ``views/`` with fresh ones.

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - View
     - Block file
     - Contents
   * - GDS
     - ``guntur_crc.gds``
     - the routed block with the tiles merged
   * - LEF
     - ``guntur_crc.lef``
     - abstract with pins and obstructions, written in the typical session
   * - Liberty
     - ``guntur_crc_slow.lib``, ``guntur_crc_typical.lib``, ``guntur_crc_fast.lib``
     - timing models at the three corners above, one corner a session, from the func SDC
       without driving cells, derate or clock uncertainty, which the chip applies
   * - netlist
     - ``guntur_crc.v``, ``scan_chains.csv``
     - final Verilog netlist with scan, and its chain table
   * - SPEF
     - ``guntur_crc.spef``
     - one extraction, which stands for all three corners because the kit's rules file holds
       one model
   * - SDC
     - ``constraints/guntur_crc/``
     - ``func.sdc``, ``standby.sdc`` and ``shift.sdc``, each reading ``common.sdc``
   * - UPF
     - ``upf/guntur_crc.upf``, ``upf/crc_tile.upf``
     - power intent of both levels
   * - pin view
     - ``guntur_crc_pins.csv``, committed as ``views/guntur_crc_pins.csv``
     - each pin's direction, edge, layer and position, and its clock and budget in func and
       shift
   * - bump view
     - ``guntur_crc_bumps.csv``, committed as ``views/guntur_crc_bumps.csv``
     - each site's net, position, pad and number of source points

The block's netlist and SPEF stop at the tile instances. ``build/views/crc_tile/`` holds the
same views of the tile, without pin and bump views, for flat timing.


Counter snapshots
=================

A SNAPSHOT write with data bit 0 (CLEAR) at 1 restarts the port's counters at the edge where
the snapshot is taken, so each reading then covers the interval since the last CLEAR snapshot,
with no frame lost or counted twice (guntur-crc interface, section Counter registers). Release
1.0 ignored the write data, so a driver written for it must write 0 to keep cumulative readings.
A reading is exact while the CLEAR snapshots of a port are at most 2\ :sup:`31` clk cycles
apart at the peak workload (2.1 s at 1.0 GHz, 1.7 s at 1.25 GHz).


Known limits
============

The tile is signed off. The block's sign-off passes every check but the VDD drop as sign-off
counts it. These figures come from release 1.2's block with the scan clamps beside their pins
(runs/scan_clamps.rst) and its ``make gated-boundary-paths`` (func mode), and stand until a
later run replaces them. Flat timing across both levels passes in every mode at SS and FF on
that build.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Item
     - Figure
     - State
   * - VDD drop in the block as sign-off counts it
     - 4.01% at ``u_tile4`` against 1.8%, with each tile's whole 15.60 mW charged to VDD;
       1.03% with each tile's own 3.21 mW, and 1.62% over both levels at 1.25 times peak
     - open as a limitation of the tool, the per-rail analysis of ``make targets`` stands in
   * - ``rst_n`` into a tile, in the block's own timing and its Liberty views
     - The tile's timing view folds the tile's clock tree into the setup arc of ``rst_n``, so
       the block reads these pins about 290 ps optimistic at SS (+814.1 ps against +525.5 ps
       flat at ``u_tile0``) and 165 ps at FF
     - flat timing across both levels binds and passes. A top that times the block from its
       views must keep this margin on ``rst_n``
   * - Isolation enable to ``pb_`` in the tile's timing view
     - the view leaves the path out, so setup to ``pb_`` pins reads up to 189.6 ps optimistic
       at SS (``u_tile0/pb_sof[0]``: +276.0 ps against +86.4 ps flat; the flat worst is
       +58.8 ps at ``u_tile4/pb_eof[0]``)
     - flat timing binds and passes
   * - Hold through a tile's arcs in the views
     - optimistic against flat timing by 8 to 33 ps at FF and 19 to 57 ps at SS on the worst
       ``pt_in_``, ``pt_out_`` and ``rx_`` pins (on release 1.0's layout this was traced to the
       view being written from the flow's SPEF, runs/crc_tile_timing-views.rst; not traced
       again on release 1.2's). The worst flat hold across a tile pin is +4.2 ps at FF
       (``u_tile0/scan_in[3]``, +1.9 ps through the view); the worst line input is
       ``u_tile4/rx_data[41]`` at +8.3 ps (+17.3 ps through the view)
     - flat timing binds and passes
   * - Parasitics of the views
     - one SPEF stands for the slow, fast and typical corners, because the kit's extraction
       rules hold one model (``make views`` stops if that changes)
     - accepted; a second model would need an extraction for each corner


Power intent against the stitched netlists
==========================================

Scan stitching connects each tile's ``scan_out[3:0]`` and the block's ``scan_out[7:0]`` after
synthesis, where the RTL ties the tile's ``scan_out`` to 0. The tile's strategy ``iso_rx_out``
had been written for the RTL's port list and applied to every output of PD_RX, so the tile
netlist left ``scan_out[1:0]`` as switched outputs with no clamp in the tile, and the block
wrote its clamps as a strategy of the receiving domain. At commit 6bfd04b the tile's strategy
leaves ``scan_out[1:0]`` out and gives them SS_RX as driver supply, and the block states
``u_scan_clamp`` on ``pwr_iso`` as their isolation, located in the parent (guntur-crc
integration notes, section Isolation and standby outputs).

What was run
------------

No power-aware checker is installed on this machine: neither OpenROAD, Yosys nor sign-off
reads the UPF against a netlist (sign-off does not judge UPF, 'signoff help levels'). The UPF
was therefore checked by reading it against the stitched netlists. A probe outside the
repository walked back from every output port of each level's ``6_final.odb`` through buffers
and inverters to the first other cell, and printed each cell's region and power pin; at the
block it also listed every load of each tile's ``scan_out[0]`` and ``scan_out[1]`` pins. Both
UPF files were sourced in tclsh with each UPF command stubbed, which shows that they parse as
Tcl and that the loop of the block's strategy expands to the sixteen tile pins; that is no
check of their meaning.

The netlists are release 1.2's layout rebuilt on this machine from an empty build folder (``make
gated-tile-views``, ``gated-tile-pins``, ``gated-block-final`` and ``gated-views`` at commit
bf7fa32): the tile in 42 minutes, the block in 59, and the hand-off views in ``build/views/``,
the UPF copies among them. The rebuild is release 1.2's by these checks: the tile's sign-off
(``signoff run signoff/crc_tile_gated.toml``) gave SIGNOFF PASS with its 20 recorded figures
within tolerance of release 1.2's rows in runs/signoff.csv, and ``make views-check`` found the
block's pin and bump views and the tile's pin view equal to the committed ones. The block's
sign-off (``signoff run signoff/guntur_crc_gated.toml``, 47 minutes at ``-j 10``) gave release
1.2's slack in every mode and corner (setup +70.3 / +194.6 ps, hold +8.4 / +2.3 ps at SS / FF)
and 132.06 mW, with 29 checks passed, ``ir`` open on the VDD tool row alone (4.0166%, the same
count as the release build's), and SIGNOFF FAIL on one figure of ``record``: 20 exceptions
against the 19 recorded. The grade's budget table had split the bound on ``rst_n`` and
``presetn`` into two commands with the same value; commit a77b5ca makes them one again where the
bounds are equal, and ``signoff run signoff/guntur_crc_gated.toml --only exceptions`` then
counted 19, with 15,882 excepted endpoints as before.

Tile outputs (541)
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Outputs
     - First cell back from the port
     - Supply
   * - ``pb_*`` (118 bits)
     - ``u_iso_clamp`` AND gate, through an output buffer
     - VDD
   * - ``prdata``, ``pready``, ``pslverr`` (34)
     - ``u_apb_regs`` logic or tie cells
     - VDD
   * - ``pt_out_data``, ``pt_out_valid`` (385)
     - ``u_passthru`` flops
     - VDD
   * - ``scan_out[0]``
     - ``scan_out_buffer0`` (VDD_RX region), after the last flop of chain 0 in ``u_rx_output``
     - VDD_RX
   * - ``scan_out[1]``
     - ``scan_out_buffer1`` (VDD_RX region), after the last flop of chain 1 in
       ``u_lane_partial``
     - VDD_RX
   * - ``scan_out[2]``
     - ``scan_out_buffer2`` (always-on band), after a ``u_passthru`` flop
     - VDD
   * - ``scan_out[3]``
     - ``scan_out_buffer3`` (always-on band), after a ``u_cfg_sync`` flop
     - VDD

Every output but ``scan_out[1:0]`` is driven from the always-on band, and every switched
signal among them passes ``u_iso_clamp``, as ``iso_rx_out`` states. ``scan_out[1:0]`` are the
only outputs driven from VDD_RX, the two that ``iso_rx_out`` now leaves out and that
``set_port_attributes`` gives SS_RX.

Block outputs (1,372)
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Outputs
     - First cell back from the port, through the port buffer
     - Supply
   * - ``pb_*`` (944 bits)
     - the tile's ``pb_`` pin, clamped in the tile by ``u_iso_clamp``
     - VDD
   * - ``prdata``, ``pready``, ``pslverr`` (34)
     - ``u_fabric`` flops
     - VDD
   * - ``pt_out_data``, ``pt_out_valid`` (385)
     - ``u_edge_east`` flops
     - VDD
   * - ``pwr_rx_off_req``
     - a ``u_power_seq`` flop
     - VDD
   * - ``scan_out[4:0]``
     - ``u_scan_clamp`` AND gates (bits 3, 7, 11, 15 and 14)
     - VDD
   * - ``scan_out[7:5]``
     - the last flop of chains in ``u_power_seq``, ``u_edge_east`` and ``u_counters``
     - VDD

Every block output is driven on VDD. The sixteen switched tile pins (each tile's
``scan_out[1:0]``) reach the block's logic only through ``u_scan_clamp``; thirteen of them
drive their clamp gate alone, and three drive an always-on buffer first:

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Tile pin
     - Load
     - Clamp
   * - ``u_tile0/scan_out[1]``
     - ``u_scan_clamp/wire5367`` (BUFx6f, VDD) at x = 126.8 um
     - ``g_bit[1]`` at x = 181.3 um
   * - ``u_tile4/scan_out[1]``
     - ``u_scan_clamp/wire5365`` (BUFx6f, VDD) at x = 488.1 um
     - ``g_bit[9]`` at x = 544.9 um
   * - ``u_tile6/scan_out[1]``
     - ``u_scan_clamp/wire5366`` (BUFx6f, VDD) at x = 664.3 um
     - ``g_bit[13]`` at x = 726.6 um

These are a miss of release 1.2's block against the block's strategy: an always-on buffer
takes its input from VDD_RX ahead of the clamp, so in standby that input is undefined, and a
power-aware check would report these three crossings as not isolated at the boundary. The
clamp after each buffer still holds the chain at 0, so function and the four-state runs are
not affected. The cause is placement: the placer put these clamps beside the scan input of
the next tile, 87 to 89 um east of the driving pin, and the repair of slew at global route (105
slew violations found, 53 buffers inserted in 57 nets) buffered those three wires. The
buffers are absent from ``3_place.odb`` and ``4_cts.odb`` and present after global route. Of
the other thirteen clamps, seven lie within 2 um of their pins and six between 43 and 90 um,
unbuffered.

The mend needs a new block layout: each ``u_scan_clamp`` bit placed beside its driving tile
pin, with the net from the pin to the clamp kept from repair, or an ECO on the routed block
that puts each of the three clamps ahead of its buffer. Neither was made in this run. The block
was then laid out again with every clamp fixed beside its pin (runs/scan_clamps.rst).

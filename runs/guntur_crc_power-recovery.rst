=====================================
guntur_crc: power recovery (gated)
=====================================

Release 1.1 reads 148.44 mW on the peak workload (runs/power_release-1.1.rst). Its flops that
reload their own value are clocked every cycle, each with a recirculating multiplexer, since the
kit has no enable flop. Release 1.2's candidate clocks them through the kit's integrated clock
gate and lays both levels out again from the patched RTL, with the same outlines, pins, pin
order, bump pattern and grids (guntur-crc specification, sections Clock gating and Power
recovery). The figures below come from the working build of commits d44bdd1 (tile) and
22da7db (block).

RTL and function
================

``eco/clock_gating_rtl.patch`` adds 17 gates a tile (16 channel gates, one for the applied
configuration copy) and 8 a port in the block (five counters, the hold register, the open
flags, and the snapshot copy on pclk). Each takes ``scan_en`` as its test enable.

- ``make gate-equiv``: release 1.2 equals release 1.1 with each gate read as an enable, with
  ``scan_en`` at 0: 12,667 points in the tile and 15,318 in the block, all proven, 27 s and 19 s.
  ``make gate-equiv-selftest`` makes four wrong variants (a channel gate on the wrong select,
  the configuration copy's or the open flags' gate without its reset, a gate on a data clock)
  and each fails the proof.
- The locked testbench, with CLEAR's patch and ``eco/clock_gating_tb.patch``, passes 16 of 16
  at both levels in sign-off (tile) and in the function run of the block. The new phases
  (``clear=slow``, ``gate=channels``, ``gate=counters``) each failed on a broken copy of the
  RTL. Two mutants still pass every run, and are listed as misses: the CLEAR flop reloaded
  from write data while the request is high (a SNAPSHOT write holds ``pready`` low until the
  handshake is idle, so new write data reaches that flop only after ``rst_n`` has cut the
  snapshot, when the counters are 0), and the applied configuration copy's gate without its
  reset term (a fresh copy is captured at the first clock edge out of reset).

Tile
====

The tile keeps 81.486 x 81.540 um (``TILE_OUTLINE``), so its utilization falls from 52.6% to
49.5% after placement. Its pin view equals the committed one (``views/crc_tile_pins.csv``).
The stock tree builder balanced the gated groups with the rest: at SS after the tree the
channel registers arrive at 309 ps on average against 301 to 303 ps for the others, and the
tile's insertion delay in its slow view rose from 201 ps to 228 ps.

.. code-block:: text

   signoff run signoff/crc_tile_gated.toml --record   SIGNOFF PASS, 28 passed
   power 15.675 mW   clock 3.445   sequential 5.450   combinational 6.780   leakage 0.011
   setup SS / FF: func +36.3 / +208.0 ps, standby +129.4 / +263.3 ps, shift +791.3 / +903.2 ps
   hold  SS / FF: func +28.6 / +6.3 ps, standby +35.4 / +10.6 ps, shift +28.6 / +6.3 ps
   IR 0.428% (limit 0.6%)   clock skew 26.5 ps   slew 25.8 ps   placed cells 21,954

====================  ==============  ==============
Tile (mW)             Release 1.1     Gated
====================  ==============  ==============
power                 17.042          15.675
clock                 4.091           3.445
sequential            6.239           5.450
combinational         6.712           6.780
hold buffers          0.788           0.951
====================  ==============  ==============

The tile now holds 2,102 hold buffers against 1,517: 229 more sit on the scan inputs of the
channel registers, since the tile's chains still take the flops in location order and hop
between channels' gates, and 73 more on the pass-through inputs. The block's scan order
groups the flops of a gate, and the tile's does not yet.

Block
=====

The block's tree, hold repair and scan order were changed at their causes (record
runs/guntur_crc_hold-buffers.rst). After global routing it held 776 hold buffers and 299 + 120
delay buffers, and detailed routing ended with no violation and no antenna violation.

The first extracted layout missed hold at SS on 90 endpoints, by up to 20.5 ps, from tile 7's
``pt_out_`` into the east edge column. The BUFx2 chain of nine in front of the east column's
tap took 29 to 39 ps a stage once extracted, against the tree builder's 24 ps, since
legalization had spread it through the crowded column, and the column took its clock 176 ps
after tile 7's pin. The clock ECO (``flow/guntur_crc/eco_clock.tcl``) swaps those nine to the
LVT twin, which keeps the footprint and the wires. Timed on the extracted layout in OpenSTA
before it was applied:

========================================  ==========  ==========
Worst hold (ps)                           Before      After
========================================  ==========  ==========
tile 7 into the east column, SS           -20.5       +52.8
tile 7 into the east column, FF           +2.4        +26.3
a counter's scan output into the column   -8.8        +15.1
``pt_out_`` pins, FF                      +91.5       +70.8
whole block, SS                           -20.5       +18.5
whole block, FF                           -8.8        +5.8
========================================  ==========  ==========

That layout then missed one more check in sign-off: in shift mode, where the tester drives
``rst_n`` from the mean arrival and the reset synchronizers pass it, hold at the sequencer's
``reset_n_q`` missed by 14.1 ps at SS (2 endpoints). The tap over tile 3 takes the longest
chain, 15 buffers, and its registers took their clock 91 ps after the reference register's.
The ECO swaps the first buffers of that chain to LVT too. With three, sign-off still read
-0.15 ps on one endpoint; with five, what-if timing on that layout read +12.2 ps there and the
same worst slack in every other mode and corner, and sign-off of the layout with five passes
every slack check (57 of 57).

The delay chains' extracted delay running above the tree builder's estimate after
legalization is the cause of both, and it is not yet mended in the tree itself: the balance
could place a chain where the legalizer need not spread it, or measure the chain again after
legalization.

Sign-off of the block
=====================

``signoff run signoff/guntur_crc_gated.toml --record`` on the layout of commit 22da7db ends
SIGNOFF FAIL, 28 passed, failed ``clocks`` and ``ir``. The goals (power 132.89 mW against at
most 136.5) pass, and so do bench, coverage (99.0% of lines and branches), mutants (96.7%,
control 100%; a survivor holds ``abort_count_q[31]`` at 0), gatesim, equiv, rtl, drc, lvs,
levels and every slack check:

.. code-block:: text

   setup SS / FF: func +7.8 / +227.6 ps, standby +7.8 / +227.6 ps, shift +227.6 / +591.1 ps
   hold  SS / FF: func +18.5 / +3.7 ps, standby +18.5 / +3.7 ps, shift +11.8 / +3.7 ps
   clock slew 44.2 ps   placed cells 24,237   die 74,961.8 um2

``clocks`` fails on the port registers' skew:

.. code-block:: text

   FAIL  clocks       22 of 24 items passed
         fail port_skew/func/SS/clk: 0.075264 ns (at most 0.05), u_edge_west/out_data[130]$_DFF_P_/CLK
         at 0.5184, mean 0.5937; 385 of 772 port registers over

The west edge column was planned 45 ps before the others (``BLOCK_CLOCK_ADVANCE``) to spare
hold buffers on ``pt_in_``, and sign-off holds every port register within 50 ps of their mean,
which the plan did not weigh. The fix is to drop that advance, or to bound it with the east
column's arrival so that both columns stay within 50 ps of their mean; the ``pt_in_`` hold
then needs its buffers or a later reference. The tiles' advance does not touch this bar.

``ir`` fails on VDD alone, 4.04% at u_tile4 as sign-off counts it, since it charges each
tile's whole power to VDD; that is the tool row of releases 1.0 and 1.1, now in signoff/pending
for this configuration too, and VDD_RX and VSS pass. The per-rail analysis that stands in for
it passes on this layout (``make gated-targets``): with each rail's own current, the block
reads VDD 1.049%, VDD_RX 1.200% and VSS 1.511%, and over both levels at 1.25 times peak power
VDD 1.668%, VDD_RX 1.920% and VSS 2.289%, against 1.693%, 2.053% and 2.460% on release 1.1's
layout. The SLVT share is 0.3% in the tile and 0% in the block's own cells.

Sign-off's power check passes and reads the block's own cells at 7.50 mW against 12.10 mW,
each tile counted with the 15.67 mW of its own run: 132.89 mW in all against release 1.1's
148.44 mW, 10.5% less, below the goal of 136.5 mW (the goal's own item is judged at the end of
the run). From the instance list (mW):

====================  ==============  ==============
Block's own cells     Release 1.1     Gated
====================  ==============  ==============
flops                 6.127           2.998
clock tree            3.975           2.653
clock gates                           0.038
other logic           1.647           1.675
hold buffers          0.353           0.133
total                 12.103          7.496
====================  ==============  ==============

The clock tree counts its repeaters, taps, delay and isolation buffers and the tree builder's
buffers. The tree below the counters' gates and the delay buffers in front of the gate taps
cost less than the flops' clock pins that no longer toggle.

Own checks on the gated layout
==============================

Run on the layout of commit 22da7db in the working build, beside the block's sign-off:

- Views: ``make gated-views`` built every hand-off view, and the block's pin and bump views and
  the tile's pin view equal the committed ones.
- Scan shift: tile 4 chains, 3,721 flops, and block 8 chains, 35,413 flops, pass.
- Flat timing: FAIL. Results per mode (ns):

  .. code-block:: text

     mode     corner  setup WNS   hold WNS  unconstrained
     func     SS        -0.0339     0.0213      0
     func     FF         0.2202    -0.0163      0
     standby  SS        -0.0130     0.0264    128
     standby  FF         0.2266    -0.0070    128
     shift    SS         0.2687    -0.0184      0
     shift    FF         0.5980    -0.0163      0

  The setup miss at SS runs from the sequencer's ``iso_q`` through a tile's clamp to
  ``scan_out[3]``: the tap over tile 4 now takes 16 delay buffers, since the tiles' planned
  advance and their later insertion delay raised every tap's target, so ``iso_q`` launches
  late. The hold misses at FF run from ``rx_`` into tile 0's input register: flat timing counts
  the port budgets from a register at the mean arrival of all registers, the tiles' own
  included, which lies later than the block's reference, and tile 0 sits early against it at
  FF. In standby the 128 unconstrained endpoints are the channel gates' enable pins, behind
  the tile's stopped switched clock; the script has no allowance for them yet. None of these
  shows in the block's own sign-off, which times the tiles through their views.
- Four-state runs: FAIL. ``reset`` (495 failed checks) and ``standby`` (6,523) report
  ``scan_out[7]`` unknown from cycle 64: chain 7 now ends at ``u_counters7/clear_q``, which has
  no reset by design, where release 1.1's ended at a snapshot copy flop with a reset, since the
  grouped scan order keeps the ungated flops in location order and puts the gate groups where
  their first flop falls. Both runs also find port 7's counters unknown from cycle 1,308, in
  traffic before any reset or standby, and ``standby`` then reads them unknown over APB. The
  first wrong output is tile 7's ``pb_fcs_err`` lane 7, unknown at cycle 1,304, on a frame of
  channel 6 that starts and ends in one word; the counters take it. The likely cause is the one
  that row GR-1 of the design review names: a channel's residue is unknown until its first
  word, and the synthesized logic lets that unknown through where the start value should mask
  it. This was not confirmed in this session, release 1.1's netlist passes the same run, and
  it blocks release 1.2 until it is understood. The bench and the equivalence proof pass on
  the RTL. The rail runs fail too (``rail`` 3,643 and ``rail_at_fall`` 123 failed checks), and
  were not looked into.

Not run on the gated layout: the power table per mode and rail (``make gated-power-table``).

Open
====

- Flat timing (above): the middle taps' delay chains and the ``rx_`` hold against the flat
  reference, and an allowance for the gate enables behind the stopped clock in standby.
- The four-state failures (above). The scan order must end each chain at a flop with a reset.
- The delay chains' extracted delay above the tree builder's estimate after legalization.
- The tile's 585 extra hold buffers on scan hops between channel gates: the tile's scan order
  does not group the flops of a gate yet.
- Downsizing and threshold recovery after the tree were not tried.
- The applied configuration copy's gate without its reset term, and the CLEAR flop reloaded
  while the request is high, pass every bench run (see RTL and function).

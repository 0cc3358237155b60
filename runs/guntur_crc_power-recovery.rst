=====================================
guntur_crc: power recovery (gated)
=====================================

Release 1.1 reads 148.44 mW on the peak workload (runs/power_release-1.1.rst). Its flops that
reload their own value are clocked every cycle, each with a recirculating multiplexer, since the
kit has no enable flop. Release 1.2's candidate clocks them through the kit's integrated clock
gate and lays both levels out again from the patched RTL, with the same outlines, pins, pin
order, bump pattern and grids (guntur-crc specification, sections Clock gating and Power
recovery). The figures below come from the working build of commits d44bdd1 (tile) and
22da7db (block, first layout), and the section Second block layout from commit ac2a772.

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

This timing, and the what-if with five buffers below, ran from scripts outside the repository.
``make swap-whatif`` (``scripts/eco_whatif.py`` with ``flow/guntur_crc/eco_whatif.tcl``) was
committed for such timing after release 1.2 and has not been run on this layout.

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

Second block layout
===================

The first layout's misses were mended at their causes and the block was laid out again from
the same tile views and RTL, in the working build of commits 62378d7 to ac2a772. Every figure
below comes from that build.

Clock trunk
-----------

The trunk's chain of repeaters put the end tiles four repeaters out from the port. At FF a
BUFx2 is about half as slow as at SS while the trunk's wires are not, so no count of delay
buffers could balance the tile pins at both corners: after the balance the pins still spread
over 26 ps at FF in the tree builder's estimate, tile 0 the latest, and the extracted layout
put tile 0 about 40 ps after tile 1. Hold on ``rx_`` into tile 0 then missed in flat timing,
and the many tile arcs that start late at FF took hold buffers in the block (``pb_`` into the
counters, ``pt_out_`` into the east column).

The gated block now builds an H-tree along the strip (``BLOCK_BALANCED_TRUNK``,
``flow/guntur_crc/clock_tree.tcl``): a repeater at the port, one at the middle of each side's
four tiles and one at the middle of each pair, which drives the pair's clock pins and taps.
Every tile pin lies three repeaters and the same wire from the port. Releases 1.0 and 1.1 keep
the chain. From the same placement:

==============================  ================  ================
Global route (5_1_grt)          Chain             H-tree
==============================  ================  ================
hold buffers                    783               520
hold WNS, TNS                   -57 ps, -7.55 ns  +10 ps, 0
setup WNS                       +6 ps             +16 ps
tile pins at FF after balance   152 to 178 ps     180 to 190 ps
delay buffers at tile pins      25                9
==============================  ================  ================

The chain run was stopped in detailed routing. The routed H-tree layout holds 516 hold buffers
(384 of them on ``pt_in_`` into the west column, 71 on the counters' scan inputs) and 280 delay
buffers, against 776 and 419 on the first layout and 1,566 in release 1.1. None is left on
``pb_`` into the counters or on ``pt_out_`` into the east column.

Scan order
----------

Each chain with own flops now ends on a flop whose synthesized name carries an active-low
synchronous reset (``flow/guntur_crc/scan_stitch.tcl``). Chain 7 ends at
``u_counters7/request_q``, which ``presetn`` clears, chain 5 at the sequencer's ``srst_q`` and
chain 6 at the east column's ``out_valid``.

ECO on the routed database
--------------------------

The extracted H-tree layout, timed in each mode with sign-off's constraints (OpenSTA with the
block's SPEF and the tile's views, scripts kept outside the repository), kept +79.6 ps of setup
at SS and missed hold at FF on a few paths from the pins, which the repair at global route had
met on its estimate. The swaps of ``eco_swap.tcl`` mend them without moving a cell or a wire:

- the buffer in front of tile 7's clock pin, a BUFx2 that drives the wire to the pin and took
  48 ps at FF, so that tile 7 took its clock about 10 ps after tile 6,
- the pclk tap over tile 3, which clocks the pclk reset synchronizer (its isolation buffer and
  first two delay buffers), and the first stage of the ``pwr_rx_good`` synchronizer,
- every RVT cell on the paths from the sequencer's ``iso_q`` to the scan outputs (12 cells,
  for the flat setup miss of the first layout).

Each takes its LVT twin. The swaps of the first layout (the east column's chain and the tap
over tile 3) still serve: undone, hold in shift mode reads -15.9 ps at SS.

==============================  ===========  ===========
Worst hold (ps), what-if        Before       After
==============================  ===========  ===========
FF, func and standby            -0.41        +1.29
FF, shift                       -9.10        +0.28
SS, every mode                  +1.15        +1.15
==============================  ===========  ===========

``make swap-whatif`` was committed for this timing after release 1.2 and has not been run on
this layout.

A routed ECO that put a delay cell in front of six endpoints, for 5 ps of margin at FF, was
tried and withdrawn: after the new cells were legalized and their nets routed again, the
detailed router still held 314 markers after two passes over the whole die (commit b060bf8).

Sign-off of the second layout
-----------------------------

``signoff run signoff/guntur_crc_gated.toml --record`` on the layout of commit ac2a772 ends
SIGNOFF OPEN, 29 passed, open ``ir`` alone: VDD reads 4.04% as sign-off counts it, the tool row
of release 1.1 (signoff/pending), tried again with sign-off 1.6d, while VDD_RX reads 1.52% and
VSS 1.46%. The goals pass (power 132.71 mW against at most 136.5, die 74,962 um2), and so do
bench, coverage (99.0% of lines, 99.1% of branches), mutants (96.7%, control 100%), gatesim,
equiv, rtl, drc, lvs, crossings and levels. ``clocks`` passes with the west edge column listed
under ``[[timing.offset]]`` (registers clocked apart for pin timing, with the reason in the
configuration); the east column is then the farthest port register, 49.4 ps from the mean at
SS against 50.

.. code-block:: text

   setup SS / FF: func +79.6 / +225.9 ps, standby +79.6 / +225.9 ps, shift +260.6 / +593.0 ps
   hold  SS / FF: func +1.2 / +1.3 ps, standby +1.2 / +1.3 ps, shift +1.2 / +0.3 ps
   IR VDD 4.04% as counted (tool row), VDD_RX and VSS pass

From the instance list (mW), with each tile counted at 15.67 mW as in sign-off:

====================  ==============  ==============  ==============
Block's own cells     Release 1.1     First layout    Second layout
====================  ==============  ==============  ==============
flops                 6.127           2.998           2.971
clock tree            3.975           2.653           2.454
clock gates                           0.038           0.038
other logic           1.647           1.675           1.749
hold buffers          0.353           0.133           0.098
total                 12.103          7.496           7.310
====================  ==============  ==============  ==============

By rail on sign-off's workload, from the power table's rail table
(``build/power/release-1.2/rail.csv``, ``make gated-power-table``), in mW:

==============================  ==============  ==============
Rail                            Release 1.1     Second layout
==============================  ==============  ==============
VDD_RX, 8 tiles                 111.57          99.76
VDD, block and 8 tiles          36.87           32.95
a tile's VDD_RX                 13.95           12.47
a tile's VDD                    3.10            3.21
==============================  ==============  ==============

Per mode, from simulations of the final netlists (``make gated-power-table``, 878 s; the same
windows and workloads as release 1.1's table, runs/power_release-1.1.rst), in mW:

=========  ====================  ====================  ====================  ====================
Mode       VDD_RX, release 1.1   VDD_RX, gated         VDD, release 1.1      VDD, gated
=========  ====================  ====================  ====================  ====================
peak       123.8                 111.4                 36.6                  33.4
idle       58.5                  46.4                  34.9                  30.8
standby    off                   off                   34.8                  30.7
=========  ====================  ====================  ====================  ====================

The block's own cells draw 7.70 mW at peak and 5.83 mW idle and in standby (release 1.1: 11.71
and 10.82).

Own checks on the second layout
-------------------------------

Run in the working build beside the block's sign-off:

- Views: ``make gated-views`` passes, so the block's pin and bump views and the tile's pin view
  equal the committed ones.
- Scan shift: tile 4 chains, 3,721 flops, and block 8 chains, 35,413 flops, pass.
- Four-state runs: ``reset``, ``standby``, ``rail`` and ``rail_at_fall`` pass with 0 failed
  checks (433 s, 1,303 s, 987 s and 381 s). The runs now start the tile's 800 channel flops a
  tile, which have no reset, at random known values and draw new ones at each loss of the rail,
  and the clock gates' latches lose their state with the rail (``scripts/fourstate.py``). On
  the first layout's netlists tile 7's ``pb_fcs_err`` lane 7 went unknown at cycle 1,304 from a
  never-written residue: the synthesized frame check joins the residue's terms in an AO221
  whose inputs are ``a`` and ``not a``, which simulates as unknown, while 3,000 random values
  of the 33 unknown inputs all gave 0. Release 1.1's netlist is free of that structure by
  chance. With the random start, the first layout's runs kept only the ``scan_out[7]``
  failures, release 1.1's netlists pass all four, and the new self-test
  ``residue_never_written`` (channel 6's residue flops without a clock) is caught, 13 of 13.
- Flat timing: FAIL on hold at FF by up to 3.8 ps, from ``rx_`` into tiles 4 and 5. Per mode
  (ns):

  .. code-block:: text

     mode     corner  setup WNS   hold WNS  setup TNS   hold TNS  unconstr.  stopped
     func     SS         0.0374     0.0012     0.0000     0.0000          0        0
     func     FF         0.2327    -0.0038     0.0000    -0.0396          0        0
     standby  SS         0.0721     0.0012     0.0000     0.0000          0    48968
     standby  FF         0.2329    -0.0013     0.0000    -0.0013          0    48968
     shift    SS         0.2753     0.0002     0.0000     0.0000          0        0
     shift    FF         0.5862    -0.0038     0.0000    -0.0396          0        0

  The block keeps 5.8 ps on the same bits, timed through the tile's fast view, whose hold
  arcs are about 10 ps optimistic against the tile's own registers (integration notes, Known
  limits). The setup miss from ``iso_q`` (-33.9 ps on the first layout) is gone, and the gate
  enables behind the stopped switched clock are counted as stopped in standby.
- ``make gated-targets`` passes: with each rail's own current the block reads VDD 1.037%,
  VDD_RX 1.200% and VSS 1.429%, and over both levels at 1.25 times peak power VDD 1.665%,
  VDD_RX 1.920% and VSS 2.288% (first layout: 1.668%, 1.920%, 2.289%; release 1.1: 1.693%,
  2.053%, 2.460%). The SLVT share is 0.3% in the tile and 0% in the block's own cells.

Clean build
===========

The line inputs' delay cells (commit 56ca703, integration plan, section Port budgets) and the
tile's scan order by clock gate (commit 69bfd29) went into the first clean build of the
candidate, which ``make signoff`` ran end to end; the swap ECO then mended its two misses on a
copy of that build. Figures, stage times and verdicts are in runs/release-1.2.rst.

- Tile: the chains take the flops of one gate in a row. Hold buffers fall from 2,103 to 1,808
  from the same synthesis and floorplan inputs, setup at SS rises to +50.4 ps, and the tile
  signs off at 15.60 mW (SIGNOFF PASS, 28 passed).
- Block: flat timing's ``rx_`` bits now pass at FF (+0.2 ps at worst, into tile 0, against
  -3.8 ps), while ``scan_in[4]`` into tile 0 misses by 1.4 ps.

Release
=======

Release 1.2 is declared at commit 4ce1812 on the release build of runs/release-1.2.rst: the
clean build of 69bfd29 with the swap ECO of a9fe3aa, 32bd181 and d06c954, then ``make signoff``
and ``make release``. With the port buffer of ``scan_in[4]`` on HB2xp67, flat timing passes at
SS and FF in every mode (worst hold +1.1 ps at FF, ``scan_in[4]`` and ``rx_data[41]`` into
tile 0).

Open
====

- The block's hold at FF keeps only 2.3 ps (``u_counters1/word_len_err_q[7]``'s scan input),
  and flat timing 1.1 ps; a routed ECO for a 5 ps margin did not converge in the detailed
  router (above).
- ``ir`` on VDD stays the tool row (4.02% as counted), tried again with sign-off 1.6d.
- The tile holds 1,808 hold buffers, 291 more than release 1.1's 1,517.
- Downsizing and threshold recovery after the tree were not made (runs/release-1.2.rst, What
  is open).
- The applied configuration copy's gate without its reset term, and the CLEAR flop reloaded
  while the request is high, pass every bench run (see RTL and function).

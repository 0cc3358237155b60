==========================================
guntur-crc release 1.2: the clean build
==========================================

Release 1.2 is power recovery by clock gating (runs/guntur_crc_power-recovery.rst). It is not
declared yet. This record holds the first end-to-end ``make signoff`` of the candidate from a
clean checkout, and the swap ECO that mends its two misses, run by hand on a copy of that
build. ``make release`` has not run.

The machine was a new one, so every build folder started empty and the previous working build
was gone. Runs used the 15 cores with the flow's committed thread counts (tile stages 4
threads, tile routing 6, block 8), the tile's sign-off at 6 and the block's at 12.

Changes since the second block layout
=====================================

- Line inputs (commit 56ca703): each ``rx_`` port buffer of the block is the kit's HB2xp67 at
  the clock tree stage, with a delay cell in front of the BUFx2 on the heavy ``rx_valid`` and
  ``rx_chan`` pins (integration plan, section Port budgets). The stage reports 704 buffers
  swapped and 40 delay cells inserted.
- Tile scan order by clock gate (commit 69bfd29): the tile's chains take the flops of one gate
  in a row, as the block's do. In the tile's flow hold buffers fall from 1,998 to 1,800 at the
  clock tree and from 105 to 8 at global route (2,103 to 1,808 in all), and setup at global
  route rises from +38.9 to +46.9 ps, for 2.6% more wire; these figures compare the first try
  of this session at 82da38d with the clean build, from the same synthesis and floorplan
  inputs. Release 1.0's tile keeps its order: each of its chains has one clock net
  (``make tile-place`` at 69bfd29: four chains of 1 clock group each).
- The swap ECO's procedures (commit 22f4a0c) and the block's sign-off on 12 cores (82da38d).

Procedure
=========

#. 10:20, clone of 82da38d with an empty build folder: ``make signoff``. Stopped at 11:36 in the
   tile's detailed route, once the scan order of 69bfd29 had proved itself at global route.
#. 10:50, clone of 69bfd29 with an empty build folder: ``make signoff``, which ran to its end at
   15:58 (5 h 8 min) and exited with an error, since the block's sign-off and flat timing
   failed (Verdicts).
#. 13:59, the same build: the tile's release run, ``signoff run signoff/crc_tile_gated.toml
   --release -j 4 --out build/signoff-release/crc_tile_gated``, by hand, since the tile does not
   change with the block's ECO.
#. 15:27, a copy of that build folder (tile and block databases, views, the tile's sign-off)
   in a clone of 32bd181, the swap ECO of the two misses: ``make gated-block-final`` ran the
   block's final stage again (router database to GDS, 8 minutes), then ``make gated-views``, the
   block's sign-off with ``--record -j 12``, the simulations beside it, and flat timing, targets
   and the power table, the steps of ``make signoff`` after the tile's sign-off. The content
   stamps hold absolute paths, so three of the block's stamps were edited to the clone's path,
   with their dates kept, before the run; synthesis to routing were not run again.

Stage times of the clean build
==============================

From the times at which each stage's database or report appeared.

==========================================  ===========  ===========
stage                                       from         wall clock
==========================================  ===========  ===========
tile synthesis and floorplan                10:50        4 min
tile placement, clock tree, global route    10:54        17 min
tile detailed route                         11:11        66 min
tile fill, final report, GDS and views      12:17        7 min
tile sign-off, record                       12:24        77 min
block synthesis                             12:24        2 min
block floorplan and placement               12:26        9 min
block clock tree and global route           12:35        13 min
block detailed route                        12:48        74 min
block ECO stages, final report and GDS      14:02        7 min
views                                       14:09        3 min
block sign-off, record                      14:12        66 min
scan shift and four-state runs              14:12        22 min
flat timing                                 15:18        7 min
targets                                     15:25        16 min
power table per mode                        15:41        17 min
tile release run, by hand                   13:59        139 min
==========================================  ===========  ===========

The first try's tile route ran beside this build's tile flow until 11:36, which slowed the
tile's detailed route (66 minutes against 41 in release 1.1's build).

Verdicts of the clean build
===========================

.. code-block:: text

   SIGNOFF PASS crc_tile_gated: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF FAIL guntur_crc_gated (not signed off): 27 passed; failed: slack, clocks; open: ir; not applicable: frozen, antenna, faults, record
   make signoff: tile 0, block build 0, block 1, simulations 0, flat timing, targets and power 2
   SIGNOFF PASS crc_tile_gated: 29 passed; not applicable: frozen, macros, antenna, levels, faults   (--release, by hand)

The tile's release run found all 20 of its figures within the record's tolerance of
runs/signoff.csv (``record``, 20 of 20).

Tile (signoff/crc_tile_gated.toml, record run):

.. code-block:: text

   power 15.598 mW   clock 3.371   sequential 5.459   combinational 6.768   leakage 0.011
   setup SS / FF: func +50.4 / +213.3 ps, standby +116.3 / +260.1 ps, shift +797.3 / +905.8 ps
   hold  SS / FF: func +24.6 / +8.6 ps, standby +32.7 / +12.5 ps, shift +24.6 / +8.6 ps
   IR VDD 0.399%, VDD_RX 0.389%, VSS 0.407% (limit 0.6%)   port skew 13.9 ps   clock slew 25.2 ps
   hold buffers 1,808 (release 1.1: 1,517; second layout's tile: 2,102)

Block (signoff/guntur_crc_gated.toml, record run), on the layout of 69bfd29:

- ``slack``: hold at SS misses by 1.2 ps in every mode on one endpoint, the scan hop from
  ``u_fabric/bus_pwdata[25]`` to ``u_fabric/counter_psel[7]``, which the pclk tap over tile 3
  launches 94 ps before the tap over tile 4 captures it; that tap had been brought earlier by
  the swap ECO for the pclk reset synchronizer of the second layout. Setup SS / FF, outputs
  included: func +64.0 / +192.4 ps, standby the same, shift +263.5 / +594.2 ps, TNS 0. Hold at
  FF +2.3 ps in every mode.
- ``clocks``: the east column's registers take their clock 69.5 ps before the mean of the
  block's registers at SS, against 50 ps (385 of its 387 port registers over). The swap ECO had
  given that column's delay chain its LVT twins for the first layout's hold from tile 7.
- ``ir``: VDD 4.017% as sign-off counts it (the tool row of signoff/pending), VDD_RX 1.508% at
  ``u_tile0`` and VSS 1.455% at ``u_tile6`` pass 1.8%.
- goals: power 132.06 mW (at most 136.5), die 74,962 um2, throughput 1 and latency 7 cycles.
- bench 16 of 16, coverage, mutants (one survivor: ``u_counters5.abort_count_q[31]`` held at
  0), gatesim, equiv, rtl, drc, lvs, crossings, levels and the pin and bump views
  (``rebuilt``): pass. The block's repair inserted 523 hold buffers at global route (520 for
  the second layout; release 1.1 held 1,566).

Own checks on the clean build:

===========================  ========  ==============================================================
check                        result    figures
===========================  ========  ==============================================================
scan shift, tile             pass      4 chains, 3,721 flops
scan shift, block            pass      8 chains, 35,413 flops
four-state ``reset``         pass      326 s
four-state ``standby``       pass      1,023 s
four-state ``rail``          pass      747 s
four-state ``rail_at_fall``  pass      270 s
flat timing                  fail      hold: -1.2 ps at SS (the same pclk hop as in sign-off) and
                                       -1.4 ps at FF, ``scan_in[4]`` into tile 0's first chain flop;
                                       setup SS / FF: func +44.1 / +197.2 ps, standby +55.7 /
                                       +198.1 ps, shift +282.6 / +588.9 ps
``make targets``             pass      per-rail IR at 1.25 x peak: VDD 1.627%, VDD_RX 1.978%, VSS
                                       2.285% (block VDD 1.020%); SLVT 0.3% tile, 0% block
views                        pass      the block's pin and bump views and the tile's pin view equal
                                       the committed ones
power table                  pass      below
===========================  ========  ==============================================================

Flat timing's ``rx_`` bits, which missed by 3.8 ps at FF on the second layout, now keep +0.2 ps
at the worst (``rx_data[41]`` into tile 0), and ``scan_in[0]`` keeps +2.1 ps: flat timing counts
these port budgets from a register inside tile 5, and tile 0's first flops take their clock
about 50 ps after it at FF.

Power per mode and rail, from the power table of the clean build (``make gated-power-table``,
997 s), in mW:

=========  ====================  ====================  ====================  ====================
Mode       VDD_RX, release 1.1   VDD_RX, this build    VDD, release 1.1      VDD, this build
=========  ====================  ====================  ====================  ====================
peak       123.8                 110.8                 36.6                  33.4
idle       58.5                  45.8                  34.9                  30.8
standby    off                   off                   34.8                  30.8
=========  ====================  ====================  ====================  ====================

By rail on sign-off's workload: VDD_RX 99.13 mW and VDD 32.94 mW (release 1.1: 111.57 and
36.87); a tile draws 12.39 mW from VDD_RX and 3.21 mW from VDD, and the block's own cells 7.28
mW.

The swap ECO on a copy of the build
===================================

Both misses came from swaps that the ECO script (``flow/guntur_crc/eco_swap.tcl``) makes by name
on the router's database, chosen on the second layout. Timed what-if on the clean build's
extracted layout (OpenSTA with sign-off's parasitics, SDC and libraries; scripts kept outside
the repository, which reproduce sign-off's -1.228 ps):

- a9fe3aa: the pclk leaf over tile 3 that clocks the fabric's write data, an LVT BUFx8, takes
  its RVT twin. The hop then keeps +8.4 ps at SS and +9.3 ps at FF, and no other pclk endpoint
  moves among the worst (at least +35.8 ps at SS, +6.6 ps at FF).
- 32bd181: the east column's delay chain keeps its RVT cells. The column then lies about 17 ps
  before the mean at SS, and hold into it keeps 29 ps at FF (49 ps with the LVT chain).

In the what-if, every other worst setup and hold slack of the six mode and corner pairs stayed
as it was. The run of step 4 in Procedure gave the following; against the clean build its worst
setup at SS, an output, reads 6.3 ps better and shift's 6.4 ps worse:

.. code-block:: text

   SIGNOFF OPEN guntur_crc_gated (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record
   setup SS / FF: func +70.3 / +194.6 ps, standby the same, shift +257.1 / +592.1 ps, TNS 0
   hold  SS / FF: +8.4 / +2.3 ps in every mode
   port skew at SS 27.4 ps (the sequencer's clk_en_q, 0 of 387 port registers over), clock slew 34.9 ps
   IR VDD 4.017% as counted (tool row), VDD_RX 1.508%, VSS 1.455%   power 132.06 mW

Everything else in the record run passes as on the clean build: bench 16 of 16, coverage,
mutants, gatesim, equiv, rtl, drc, lvs, crossings, levels, goals and ``rebuilt`` (the pin and
bump views equal the committed ones). Scan shift (4 and 8 chains) and the four four-state runs
pass on its netlists (367 s, 1,026 s, 781 s and 326 s). Flat timing, run by hand as soon as the
record had written its parasitics (``make gated-flat-timing FLAT_OUT=build/flat_timing_early``),
passes at SS in every mode (func setup +45.4 ps, hold +8.4 ps) and misses hold at FF by 0.6 ps
in func and shift on ``scan_in[4]`` (What is open). The chain's own flat timing, targets and
power table had not ended when this record was written; the clean build's targets and power
table stand for this layout, which differs from it in the masters of nine clock cells.

What is signed off and what is open
===================================

Signed off: the tile ``crc_tile_gated`` (SIGNOFF PASS in the record run and at the release
bars). The block after the swap ECO meets the sign-off criterion of this release in its record
run (SIGNOFF OPEN on the VDD tool row alone, the per-rail analysis of ``make targets`` standing
in), but that run was made by hand on a copy of the clean build, its release run has not been
made, and flat timing misses at FF.

Open:

- Flat timing at FF: ``scan_in[4]`` into tile 0's first chain flop misses hold, by 1.4 ps on
  the clean build and by 0.6 ps after the swap ECO, and the ``rx_`` bits into tile 0 keep only
  about 1 ps. The block's own timing reads the same paths through the tile's fast view with
  3.6 ps to spare. Commit d06c954 gives the port buffer of ``scan_in[4]`` the kit's HB2xp67 in
  the swap ECO, without a new wire, since the router's vias on its pins lie on pin shapes that
  the delay cell has too. With that swap in a copy of the ECO's netlist, flat timing passes at
  FF with +1.1 ps in func and shift (``make gated-flat-timing FLAT_MODES="func shift"
  FLAT_BLOCK_NETLIST=...``, same parasitics). It has not run in a build, and sign-off's drc and
  routing checks have not seen it.
- ``make release`` has not run as one command. The tile's release run of the clean build passed
  (above); the block's has not run, and needs a block configuration that passes first.
- The VDD drop as sign-off counts it stays the tool row, tried again with sign-off 1.6d.
- Downsizing and threshold recovery after the tree were not tried. Leakage is 0.011 mW of a
  tile's 15.6 mW at the typical corner of sign-off's power figure, so threshold recovery has
  almost nothing to take there.

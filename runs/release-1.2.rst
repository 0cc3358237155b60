==========================
guntur-crc release 1.2
==========================

Release 1.2 is commit 4ce1812: release 1.1's function, pins and outlines, with power recovery
by clock gating (runs/guntur_crc_power-recovery.rst). Its figures come from the release build
(section The release build): the clean build of commit 69bfd29, whose ``make signoff`` ran end
to end from an empty build folder, then ``make signoff`` and ``make release`` at 4ce1812 in a
copy of that build folder, where only the block's final stage and the steps after it ran
again, by their inputs' content. Between 69bfd29 and 4ce1812 the only design input that
changed is the block's swap ECO script, ``flow/guntur_crc/eco_swap.tcl`` (commits a9fe3aa,
32bd181, d06c954 and f39215b); the rest are records.

- Tile ``crc_tile_gated``: SIGNOFF PASS in the record run and at the release bars.
- Block ``guntur_crc_gated``: SIGNOFF OPEN on the VDD tool row alone in the record run, and
  SIGNOFF FAIL on that row alone at the release bars, with the per-rail analysis of ``make
  targets`` standing in (signoff/pending).
- Power on sign-off's peak workload 132.06 mW against 148.44 mW in release 1.1 (goal at most
  136.5 mW, 8% below).
- Flat timing, scan shift, the four four-state runs, ``make targets`` and the views pass on
  the release netlists.

Runs used the 15 cores with the flow's committed thread counts (tile stages 4 threads, tile
routing 6, block 8), the tile's sign-off at 6 and the block's at 12.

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
  at 82da38d (Procedure, step 1) with the clean build, from the same synthesis and floorplan
  inputs. Release 1.0's tile keeps its order: each of its chains has one clock net
  (``make tile-place`` at 69bfd29: four chains of 1 clock group each).
- The swap ECO's procedures (commit 22f4a0c) and the block's sign-off on 12 cores (82da38d).
- The swap ECO on the block's router database (``flow/guntur_crc/eco_swap.tcl``), after the
  clean build: the fabric's pclk leaf over tile 3 takes its RVT twin (a9fe3aa), the east
  column's delay chain keeps its RVT cells (32bd181), and the port buffer of ``scan_in[4]``
  becomes the kit's HB2xp67 (d06c954). Section The swap ECO on a copy of the build gives the
  reasons.

Procedure
=========

#. 10:20, clone of 82da38d with an empty build folder: ``make signoff``. Stopped at 11:36 in the
   tile's detailed route, once the scan order of 69bfd29 had proved itself at global route.
#. 10:50, clone of 69bfd29 with an empty build folder: ``make signoff``, which ran to its end at
   15:58 (5 h 8 min) and exited with an error, since the block's sign-off and flat timing
   failed (section Verdicts of the clean build).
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
#. 17:30, the next session, in the same clone and build folder, pulled to 4ce1812: ``make
   signoff``. By content, the block's final stage ran again (the swap ECO had changed), then
   the views, the tile's sign-off (which the recipe always runs), the block's sign-off, the
   simulations, flat timing, targets and the power table. It ended at 20:11 with exit status 0
   (section The release build).
#. 19:54, the same build, once the block's record run had ended: ``make release
   RELEASE_TILE_CORES=6 RELEASE_CORES=8``, beside the end of ``make signoff`` (targets and the
   power table, which read the record runs and write nothing that a release run reads). The
   tile's release run took 6 cores, as its record run did, in place of the recipe's 4, so that
   the two release runs ended close together. The tile's ended at 21:19 and the block's at
   21:33; ``make release`` exited with an error, since the block's run fails on the VDD tool
   row (below).

The release build
=================

The build of step 5 and step 6 in Procedure: the clean build of 69bfd29 with the block's final
stage and every step after it run again at 4ce1812.

==========================================  ===========  ===========
stage (make signoff at 4ce1812)             from         wall clock
==========================================  ===========  ===========
block swap ECO, fill, final report and GDS  17:29        5 min
views                                       17:34        2 min
tile sign-off, record                       17:36        73 min
block sign-off, record                      18:49        61 min
scan shift and four-state runs              18:49        22 min
flat timing                                 19:50        3 min
targets                                     19:53        3 min
power table per mode                        19:56        15 min
tile release run                            19:54        85 min
block release run                           19:54        99 min
==========================================  ===========  ===========

The swap ECO's messages: 85 drivers and the tap chains to LVT as before (FLW 783, 787), the
fabric's pclk leaf over tile 3 to RVT (FLW 791), and ``input1291``, the port buffer of
``scan_in[4]``, to HB2xp67 (FLW 796). Sign-off's ``drc`` and ``routing`` pass on the result.

Verdicts:

.. code-block:: text

   SIGNOFF PASS crc_tile_gated: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF OPEN guntur_crc_gated (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record
   make signoff: tile 0, block build 0, block 0, simulations 0, flat timing, targets and power 0
   SIGNOFF PASS crc_tile_gated: 29 passed; not applicable: frozen, macros, antenna, levels, faults   (--release)
   SIGNOFF FAIL guntur_crc_gated (not signed off): 30 passed; failed: ir; not applicable: frozen, antenna, faults   (--release)
   make release: tile 0, block 1

A release run counts an open item as failed, so the block's VDD tool row, open in its record
run, fails there; it is the block's only failed item (drop/VDD 4.0166%, VDD_RX 1.5079% and VSS
1.4551% as in the record run). Both release runs found all 20 of their figures within the
record's tolerance of runs/signoff.csv (``record``, 20 of 20). Each record run wrote 18
figures to runs/signoff.csv, every one equal to the figure that was there (the tile's from the
clean build, the block's from the swap ECO's run of step 4), so the file did not change.

Worst slack per mode, outputs included (setup is the lesser of register and output setup, hold
likewise), TNS 0 in every mode and corner at both levels, from the record runs:

============================  ====================  ====================  ===========
level and mode                setup SS / FF (ps)    hold SS / FF (ps)     TNS
============================  ====================  ====================  ===========
tile func                     +50.4 / +213.3        +24.6 / +8.6          0
tile standby                  +116.3 / +260.1       +32.7 / +12.5         0
tile shift                    +797.3 / +905.8       +24.6 / +8.6          0
block func                    +70.3 / +194.6        +8.4 / +2.3           0
block standby                 +70.3 / +194.6        +8.4 / +2.3           0
block shift                   +257.1 / +592.1       +8.4 / +2.3           0
============================  ====================  ====================  ===========

Removal in shift mode, where the tester drives the resets: +45.2 / +14.5 ps in the tile and
+60.6 / +10.8 ps in the block at SS / FF. The block's worst hold at SS is the pclk scan hop of
the clean build's miss (``u_fabric/bus_pwdata[25]`` to ``u_fabric/counter_psel[7]``), at FF a
counter's scan hop (``u_counters2/word_sof_q[0]`` to ``u_counters1/word_len_err_q[7]``).

Hold buffers: 1,808 in the tile (release 1.1: 1,517) and 523 in the block (release 1.1:
1,566; goal at most 783), each from its flow's repair logs; the swap ECO adds none.

Own checks on the release build:

===========================  ========  ==============================================================
check                        result    figures
===========================  ========  ==============================================================
scan shift, tile             pass      4 chains, 3,721 flops
scan shift, block            pass      8 chains, 35,413 flops
four-state ``reset``         pass      355 s
four-state ``standby``       pass      1,034 s
four-state ``rail``          pass      767 s
four-state ``rail_at_fall``  pass      297 s
flat timing                  pass      setup SS / FF: func +45.4 / +196.8 ps, standby +58.6 /
                                       +198.0 ps, shift +281.4 / +589.4 ps; hold SS / FF: func
                                       +8.4 / +1.1 ps, standby +8.4 / +2.3 ps, shift +3.6 / +1.1
                                       ps; TNS 0
``make targets``             pass      per-rail IR at 1.25 x peak: VDD 1.627%, VDD_RX 1.978%, VSS
                                       2.285% (block VDD 1.020%); SLVT 0.3% tile, 0% block
views                        pass      the block's pin and bump views and the tile's pin view equal
                                       the committed ones (sign-off's ``rebuilt`` too)
power table                  pass      below
===========================  ========  ==============================================================

Flat timing's worst hold at FF, +1.1 ps, is ``scan_in[4]`` into tile 0's first chain flop in
func and shift (-1.4 ps on the clean build, -0.6 ps after the first two swaps). In standby the
switched tiles' paths are stopped by the isolation (48,968 endpoints), as in every earlier
build.

Paths across the tile pins, flat against the block through the tile's views (``make
gated-boundary-paths BOUNDARY_OUT=build/boundary_1.2``, run by hand at 20:13 with
``GATED_OWN=boundary-paths`` on the command line, since the target joined flow/gated.mk's list
after 4ce1812; func mode): the views read ``rst_n`` into a tile about 280 ps optimistic at SS
and 165 ps at FF, setup to the ``pb_`` pins up to 193.7 ps optimistic at SS (the isolation
enable, which the view leaves out), and hold through a tile's arcs 10 to 33 ps optimistic at
FF and 19 to 57 ps at SS on the worst ``pt_in_``, ``pt_out_`` and ``rx_`` pins. Flat timing
binds on each and passes. These are the known limits of the integration notes.

Drop per rail, as sign-off reads it at each level on its workload, and as ``make targets``
sums tile and block at 1.25 x peak power (limits 0.6% in the tile, 1.8% in the block, 3% in
total):

==================================  ====================  ====================
figure                              release 1.1           release 1.2
==================================  ====================  ====================
tile VDD / VDD_RX / VSS             0.375 / 0.300 /       0.399 / 0.389 /
                                    0.381%                0.407%
block VDD_RX / VSS                  1.648 / 1.625%        1.508 / 1.455%
block VDD as sign-off counts it     4.484% (tool row)     4.017% (tool row)
targets VDD / VDD_RX / VSS          1.693 / 2.053 /       1.627 / 1.978 /
                                    2.460%                2.285%
==================================  ====================  ====================

The tile's own drop rose by up to 0.09 points, still within its 0.6% limit; its VDD_RX peak
now lies at a leaf buffer of the switched clock tree. The cause was not analysed further.

Power, before and after
-----------------------

Sign-off's figure on the peak workload (``test=workload,seed=1``, mode func, TT): the block
132.06 mW against 148.44 mW in release 1.1, 11.0% less (goal at most 136.5 mW: met), and a
tile 15.60 mW against 17.04 mW. By group, in mW:

===========================  ============  ============
group                        release 1.1   release 1.2
===========================  ============  ============
tile clock                   4.091         3.371
tile sequential              6.239         5.459
tile combinational           6.712         6.768
tile leakage                 0.011         0.011
block's own clock            3.975         2.674
block's own sequential       6.127         2.976
block's own combinational    2.000         1.633
block's own cells, total     12.10         7.28
===========================  ============  ============

Per mode and rail, from the power table of the release build (``make gated-power-table``,
917 s; simulations of the final netlists with sign-off's parasitics), in mW:

=========  ====================  ====================  ====================  ====================
Mode       VDD_RX, release 1.1   VDD_RX, release 1.2   VDD, release 1.1      VDD, release 1.2
=========  ====================  ====================  ====================  ====================
peak       123.8                 110.8                 36.6                  33.4
idle       58.5                  45.8                  34.9                  30.8
standby    off                   off                   34.8                  30.8
=========  ====================  ====================  ====================  ====================

By rail on sign-off's workload: VDD_RX 99.13 mW and VDD 32.94 mW (release 1.1: 111.57 and
36.87). The power table's peak window reads 144.16 mW, 9.2% above sign-off's figure, since
sign-off averages its whole bench run, bring-up and the final reset included. In standby the
switched rail is off; the table's 0.10 mW on it is the simulated activity of its cells, which
the rail does not supply.

What each recovery brought, from runs/guntur_crc_power-recovery.rst: the channel and
configuration gates took the tile from 17.04 to 15.68 mW in its first gated layout (clock
-0.65, sequential -0.79 mW). The counters', hold registers' and open flags' gates took the
block's own cells from 12.10 to 7.50 mW in the first block layout, and to 7.28 mW here. The
block's hold buffers fell from 1,566 to 523 with the tree and scan order changes
(runs/guntur_crc_hold-buffers.rst). The tile of 69bfd29, with its scan order by clock gate,
reads 15.60 mW and 1,808 hold buffers against 15.68 mW and 2,102 in the first gated layout;
that layout differs in more than the scan order, so the 0.08 mW is not the scan order's
alone.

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
as it was. These what-ifs ran from probe scripts, and ``make swap-whatif``
(``scripts/eco_whatif.py`` with ``flow/guntur_crc/eco_whatif.tcl``) was committed from them
after the release. The probe was wrong on that point: it read the parasitics after the
constraints and timed both states in one session, so the port budgets kept the first state's
mean arrival. ``make swap-whatif`` constrains each state afresh, as sign-off does, and on the
kept release build it gives sign-off's worst slacks to the 0.1 ps in both directions
(release masters: func +70.3 / +194.6 ps, shift +257.1 / +592.1 ps, hold +8.4 / +2.3 ps;
the clean build's masters: +64.0 / +192.4 ps, +263.4 / +594.3 ps, -1.2 / +2.3 ps). With it
the worst setup moves by 6.3 ps, func better and shift worse, which is the change between the
two sign-off runs below. The run of step 4 in Procedure gave the following; against the clean build
its worst setup at SS, an output, reads 6.3 ps better and shift's 6.4 ps worse:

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
power table had not ended when this copy's record was written and were not read; the release
build's figures (section The release build) replace them.

What is signed off and what is open
===================================

Signed off: the tile ``crc_tile_gated`` (SIGNOFF PASS in its record run and at the release
bars). The block ``guntur_crc_gated`` meets the sign-off criterion of this release: SIGNOFF
OPEN on the VDD tool row alone in its record run, and at the release bars SIGNOFF FAIL on that
row alone, with the per-rail analysis of ``make targets`` standing in. It is not SIGNOFF PASS.

Open:

- The VDD drop as sign-off counts it, 4.017% against 1.8%: the tool row in signoff/pending.
  Sign-off charges each tile's whole power to VDD, where a tile draws 3.21 mW of its 15.60 mW
  from it. It was tried again in every block run of this release with sign-off 1.6d, and it
  reads the same.
- Hold at FF keeps thin margins: +2.3 ps in the block's own timing, +1.1 ps in flat timing
  (``scan_in[4]`` into tile 0), +8.6 ps in the tile. Flat timing counts the scan and line
  inputs' budgets from a register inside tile 5, and tile 0's first flops take their clock
  about 50 ps after it at FF.
- The tile holds 1,808 hold buffers against 1,517 in release 1.1; the block's 523 meet the goal
  of at most half of release 1.1's 1,566.
- Downsizing and threshold recovery after the tree were not made. Leakage is 0.011 mW of a
  tile's 15.60 mW at the typical corner of sign-off's power figure, so threshold recovery has
  almost nothing to take there. One what-if of downsizing on the tile's sign-off layout,
  OpenROAD's ``repair_timing -recover_power`` with the SS, FF and TT libraries and sign-off's
  parasitics for each, stopped with a segmentation fault in its first resize (in the global
  router's callback on the routed database); it was not tried another way. It ran from a probe
  script, and ``make downsize-whatif`` (``scripts/downsize_whatif.tcl``) was committed from it
  after the release.
- The content stamps of the build hold absolute paths, so a build folder copied to another
  clone runs synthesis again; for step 4 three stamps were edited by hand (Procedure).
- ``make release`` ran with the tile at 6 cores in place of the recipe's 4 (Procedure, step 6),
  and exits with an error while the VDD tool row stands.
- The block's surviving mutant (``u_counters5.abort_count_q[31]`` held at 0) and the two
  surviving mutants of the gated RTL stay listed (runs/guntur_crc_power-recovery.rst).

guntur_crc at 0.8 ns
====================

The grade's block is release 1.2's RTL, floorplan, grids, bump pattern and clock plan with clk
at 0.8 ns, laid out anew in build/guntur_crc_1g25 (``make grade-block-*``). Before the grade's
tile was routed, four trials ran the block to global route on release 1.2's tile views, whose
pins, outline and internal paths to the pins are the grade's, in a folder of their own
(ORFS's synthesis, floorplan, placement, tree and global route steps with the grade's
configuration). They decided the budgets and the repair margin below. Figures are the flow's
report at global route (SS setup) unless a line says otherwise.

Trials on release 1.2's tile views
----------------------------------

Trial 1, release 1.2's settings at 0.8 ns, missed setup by 66 ps. Every miss left the
sequencer's ``iso_q`` or a port that is bounded to one period:

- ``iso_q`` to the scan clamps and on to ``scan_out`` in ``func``, against the 0.40 ns budget
  that the scan ports took from ``pb_``. The path crosses the strip from the sequencer, and
  ``iso_q`` is clocked at 651 ps, after its tap's chain of ten delay buffers that brings the
  strip's registers to the tiles' latest arrival.
- ``iso_q`` to the far tiles' ``pwr_iso`` pins, against the tile's 0.50 ns ``pwr_`` budget
  (-33 ps at tile 0).
- ``rst_n``, ``presetn`` and ``pwr_rx_good`` to their synchronizers. In the flow these inputs
  count from the reference register (about 650 ps at SS) while ``-ignore_clock_latency`` drops
  the capture clock, so the 0.8 ns bound left the wires about 150 ps. Sign-off counts them from
  the pin.

Trial 2 gave the sequencer a tap of its own, planned 100 ps early. At global route it came out
268 ps ahead of the tap over tile 4 (384 against 652 ps at SS), since its chain held one delay
buffer where the others held ten, and a scan hop from the sequencer into the counters missed
hold by 132 ps at SS. The early tap was dropped.

Trial 3 took the budgets and the flow's bounds in their place:

- the block's clk scan ports take 0.30 ns in ``func`` and ``standby``, which leaves the chain
  ends the 0.47 ns inside that they had at 1.0 GHz; they carry nothing at speed;
- the tile's ``pwr_`` budget rises to 0.55 ns (runs/crc_tile_1g25.rst);
- in the flow the three asynchronous bounds grow by the reference register's arrival at SS,
  so that the wires get one period from the pin, as in sign-off.

It missed by 36 ps at a counter's clock gate enable (``reset_n_q`` through the enable logic
to ``g_count_gate[4]``), which the global-route repair had brought to +0.04 ps before the
routing that followed the hold buffers.

Trial 4 repaired setup 30 ps past zero, as the tile does (``SETUP_SLACK_MARGIN``), and left
-6.8 ps at one counter gate enable, TNS -11.8 ps. The flow's hold report at SS showed -39 ps
on the APB inputs, which it reads against the reference register chosen at the tree. Timed
afresh with the committed constraints on the same database (placement parasitics), worst
setup was +28.0 ps and worst hold -1.5 ps::

   FRESH SDC
   worst slack min -1.46
   worst slack max 27.95

=====  ===============================================  ========  ==========  =======
Trial  Change                                           WNS (ps)  TNS (ps)    Hold
                                                                              buffers
=====  ===============================================  ========  ==========  =======
1      release 1.2's settings at 0.8 ns                 -66.1     -394.2      742
2      sequencer tap 100 ps early                       -23.6     -221.2      742
3      scan ports 0.30 ns, bounds from the pin          -36.0     -152.4      529
4      setup repaired 30 ps past zero                   -6.8      -11.8       531
=====  ===============================================  ========  ==========  =======

Layout of trial 4
-----------------

For time, trial 4 itself was routed (71 min on 8 threads, 0 violations), taken through the
block's slew ECO (flow/guntur_crc/eco_slew.tcl), fill and GDS with the grade's flow steps,
and its GDS merged again with the grade tile's GDS. Its tree was balanced against release
1.2's tile insertion (228.3 ps at SS), 8.4 ps less than the grade tile's view gives (236.7
ps), and its repair read release 1.2's arcs at the tile pins. The flow's final report gave
WNS 0 with +44.2 ps of worst setup. ``make signoff`` builds the block on the grade tile's own
views, so this layout stands for the grade's block only until that build.

Sign-off read it with the grade tile's views, in two runs so that the timing could start
before the tile's power report existed: ``signoff run signoff/guntur_crc_1g25.toml -D
grade_results=build/guntur_crc_1g25_trial/results/asap7/guntur_crc/base --only ...`` without
power, ir, levels and record, and a second run of those. The views (``make grade-views`` with
``VIEWS_BLOCK_SOURCE`` at the trial's results) pass ``views-check``: the grade's pin views
carry release 1.2's pins and pin order, and the bump view equals release 1.2's. The first run
ended SIGNOFF FAIL on hold in shift mode, with bench and gatesim open on the locked runs and
coverage and mutants unjudged (an error, since those runs fail with no mutant on)::

   FAIL  slack        53 of 57 items passed
         fail hold/shift/SS: -0.026681 ns (at least 0), rst_n to u_power_seq/reset_n_q$_DFF_P_/D
         fail removal/shift/FF: -0.005182 ns (at least 0), rst_n to u_clk_reset_sync/sync_q$_DFF_PN0_/RESETN
         fail hold/shift/FF: -0.022539 ns (at least 0), pwr_rx_good to u_power_seq/u_good_sync/meta_q$_DFF_P_/D

In shift mode ``test_mode`` bypasses the reset synchronizers, so ``rst_n`` reaches
``reset_n_q`` through one AO21 from the port buffer, against a reference register on a
counter's gated branch at 525 ps, while the sequencer's registers are clocked after their
tap's delay chain. The flow repairs hold in ``func``, where ``test_mode`` is 0 and that path
does not exist, so nothing repaired it. The fix is a delay cell in front of the three pins by
ECO on the routed block, as in the tile's ECO. It was not made on this build.

================================  ===================================================
figure                            trial 4 routed, SS / FF
================================  ===================================================
setup, func and standby           +44.2 / +202.4 ps, TNS 0
setup, shift                      +56.0 / +385.7 ps
hold, func and standby            +24.1 / +2.5 ps
hold, shift                       -26.7 / -22.5 ps
electrical, clocks, sdc, lvs      pass (routing, grid, crossings, rtl, equiv, drc, goals too)
scan shift                        8 chains, 35,413 flops pass
================================  ===================================================

Flat timing (``make grade-flat-timing``, both netlists and each level's sign-off parasitics)
passed setup in every mode at SS and FF (func +24.8 / +162.3 ps, standby +32.3 / +210.4 ps,
shift +70.3 / +376.7 ps) and missed hold on the same shift-mode paths (-36.9 ps at SS) and on
``scan_in[6]`` into tile 4's ``pt_out_data[381]`` scan input at FF (-3.9 ps in ``func``, -5.3 ps
in ``standby``), a boundary path that the block's hold repair judged with release 1.2's tile
arcs.

The second run (power, ir and levels, with the tile's finished report)::

   PASS  power        4 of 4 items passed
   FAIL  ir           0 of 3 items passed
         fail drop/VDD: 5.0203 % (at most 1.8), 35.1 mV at u_tile4 (418.743, 48.944)
         fail drop/VDD_RX: 1.8871 % (at most 1.8), 13.2 mV at u_tile0 (54.135, 37.257)
         fail drop/VSS: 1.82 % (at most 1.8), 12.7 mV at u_tile6 (601.047, 43.041)
   FAIL  levels       0 of 1 items passed
         fail crc_tile: build/signoff/crc_tile_1g25/report.json says FAIL
   figures: power_mw=165.19

Power is 165.19 mW on the peak workload (132.06 mW at 1.0 GHz), 25.1% more, as the clock.
The drops are release 1.2's grid at the grade's power, as the specification expected (1.89%
on VDD_RX and 1.83% on VSS). VDD is the tool row of earlier releases, with each tile's whole
19.52 mW charged to VDD. VDD_RX is over-counted the same way, by the tile's VDD current, while
VSS carries the whole current and misses its 1.8% share by 0.02 points. The grade's grid
(section Grid) deals the M8 groups out by current.


Grid
----

``make grid-trial`` (scripts/ir_grid_trial.py) builds a trial grid and the bump pattern on a
block database and solves each rail as sign-off counts it, each tile's whole power on every
supply. It ran on a floorplan of the grade's block built on the grade tile's placement-stage
views (flow/crc_tile/early_views.tcl), whose outline and supply pins are the final tile's,
with each tile at 19.52 mW, the grade tile's sign-off power above, and the block's own cells
left out. The ``own`` column charges VDD with each tile's own VDD current, release 1.2's 3.21
mW scaled by the grade's power (4.02 mW). Release 1.2's grid gave VDD_RX 1.88% and VSS 1.74%
here, against sign-off's 1.887% and 1.82% on the routed trial 4 above: VDD_RX has no load in
the block's own cells, and they add about 0.08 points to VSS.

M8 spreads each bump's current along the row of tiles, and the worst points are the tiles'
distance from their nearest bump of the net: VDD_RX at tile 0, whose nearest VDD_RX bump is 22
um east of its centre, and VSS at tile 6. Figures in % of 0.7 V (drop at the measured power):

==========================================================  =====  ======  =====  =======
M8 groups (width / spacing um, offset um); tile M7 straps   VDD    VDD_RX  VSS    VDD own
==========================================================  =====  ======  =====  =======
release 1.2: VDD_RX VSS VDD, 1.6 / 1.0, 2.6                 4.82   1.88    1.74   0.99
release 1.2, tile M7 VDD_RX VSS VDD_RX VSS VDD              5.19   1.92    1.62   1.07
VDD_RX VSS VDD_RX VDD, 1.6 / 1.0, 2.6                       5.82   1.47    2.01   1.20
VDD_RX VSS VDD_RX VSS VDD, 1.6 / 1.0, 0 to 10.4 (5)         6.72   1.63    1.42   1.38
                                                            to     to      to     to
                                                            7.30   1.87    1.58   1.50
VDD_RX VSS VDD_RX VSS VDD, 2.0 / 1.0, 0 to 12 (6)           6.76   1.60    1.43   1.39
                                                            to     to      to     to
                                                            7.16   1.77    1.58   1.47
three VDD_RX, three VSS, two VDD, 1.6 / 1.0, 0 to 7.8 (5)   5.75   1.69    1.47   1.18
                                                            to     to      to     to
                                                            6.26   1.94    1.64   1.29
the same, 2.0 / 1.0, 0 to 9 (5)                             5.62   1.69    1.47   1.16
                                                            to     to      to     to
                                                            6.14   1.88    1.62   1.26
the same, 1.8 / 1.0, 4.2 (the grade's grid)                 5.85   1.65    1.51   1.21
the same, 1.8 / 1.0, 4.0, 4.4 and 5.6                       5.86   1.65    1.48   1.21
                                                            to     to      to     to
                                                            5.96   1.74    1.53   1.23
the same, 1.8 / 1.0, 0 and 2.8                              6.18   1.75    1.47   1.27
                                                            to     to      to     to
                                                            6.34   1.80    1.49   1.30
==========================================================  =====  ======  =====  =======

The number in brackets counts the offsets tried; each range gives the lowest and the highest
figure of each column over them, not one grid's row. Three more offsets of the eight-strap
groups (1.3 um at 1.6 um wide, 1.5 um at 2.0 um and 1.4 um at 1.8 um) stopped in pdngen
(PDN-0179, channels it could not repair). Giving VDD_RX and VSS more of the tiles' M7 moved
VSS but not VDD_RX, whose current reaches tile 0 along M8.

The grade's grid (flow/guntur_crc/pdn_1g25.tcl) gives of every eight M8 straps three to
VDD_RX, three to VSS and two to VDD, 1.8 um wide and 1.0 um apart, from 4.2 um: the wide-metal
spacing of M8, and narrower than the 1.805 um from which the technology asks two cuts of a via.
Its neighbours at 4.0 and 4.4 um give the same figures within 0.03 points. With the block's
own cells, VSS should read about 1.59% and VDD_RX 1.65%. VDD's own figure (1.21% here, with
about 0.3 points more from the block's own cells at release 1.2's share) stays within 1.8%,
while sign-off's count, which charges each tile's whole power to VDD, rises from 5.02% to about
6%: that row stays a tool row (signoff/pending). M9 and the other layers are release 1.2's,
so the bump sources equal signoff/guntur_crc.bumps.toml, which the floorplan step compares.

Hold ECO
--------

On release 1.2's grid a clean checkout's ``make signoff`` left the block short of hold at FF on
``scan_in[6]`` into ``u_tile4/scan_in[2]`` (-0.4 ps in ``func`` and ``standby``) and on
``pwr_rx_good`` into ``u_power_seq/u_good_sync/meta_q`` (-5.9 ps in ``shift``). The flow
repairs hold on the global route's estimate in functional mode only, with its own constraints,
so the grade's block takes a scripted stage on the routed database after the slew ECO
(flow/guntur_crc/eco_hold.tcl): the wires are extracted once, each mode's SDC is timed at SS and
at FF in a session of its own as sign-off reads it, and every endpoint below 5 ps in any of the
six sessions takes the smallest hold buffer that brings it to 10 ps where its setup slack at SS
has room for the buffer, after which the new cells are legalized with every other cell locked,
the changed nets take new guides and every net is routed again in detail.

On this build's layout (the grade's grid) the six sessions found, before any change:

==========================================  =============  ==============================
endpoint                                    worst hold     change
==========================================  =============  ==============================
``u_power_seq/u_good_sync/meta_q`` D        -18.86 ps FF   clock moved (below)
                                            shift
``u_power_seq/reset_n_q`` D                 -10.93 ps FF,  HB3xp67
                                            -16.76 ps SS,
                                            shift
``u_tile4/scan_in[2]``                      -6.66 ps FF    HB2xp67
``u_tile4/scan_in[1]``                      +2.95 ps FF    HB1xp67
``u_clk_reset_sync/sync_q`` RESETN          +3.26 ps FF    HB1xp67
``u_clk_reset_sync/meta_q`` RESETN          +4.06 ps FF    HB1xp67
``u_fabric/pready`` SI                      +4.07 ps FF    HB1xp67
``u_counters4/word_eof_q[0]`` SI            +4.69 ps FF    HB1xp67
``u_tile4/rx_lane_valid[7]``                +4.72 ps FF    HB1xp67
==========================================  =============  ==============================

``meta_q`` could not take a buffer: in shift mode power-good's bound leaves its path 53 ps of
setup at SS, and a trial with the path's three BUFx2 hold buffers as HB2xp67 gave +9.6 ps of
hold at FF and -21.7 ps of setup at SS. Its leaf of tile 3's tap tree comes 55 ps after the
reference register at FF. The bound ignores the capture clock, so the synchronizer's two
registers take their clock from the root buffer of the tap's tree
(flow/guntur_crc/eco_clocks_1g25.tcl), 35 ps earlier: timed with the move on the same
database, ``meta_q`` held +16.05 ps at FF in shift mode, its setup at SS rose from 53.15 to
54.46 ps, the worst hold of every mode at FF was unchanged apart from it, and the first-to-second
register path kept its skew. The timing sessions of the stage then time the moved netlist.

Result on this build
~~~~~~~~~~~~~~~~~~~~

The build ran on an empty build folder: ``make grade-tile-views`` and the tile's record run
from ``make signoff`` at 2a0aeef (the tile's flow files are unchanged since), the block through
routing from the same ``make signoff``, then ``make grade-block-final`` and ``make grade-views``
at 43e7952, the block's record run (``signoff run signoff/guntur_crc_1g25.toml --record -j
12``), the simulations and the own scripts, each step as ``make signoff`` runs it.

The apply step put in the eight cells and the move above and legalized them (no placement
failure). Routing only the changed nets over the other nets' kept wires, at 8788a3f, stopped
after 65 min in the router's third pass with 315 spacing violations on M1 and M2 and
``DRT-1231`` (no access point) on four scan pins of counter registers that the stage had not
touched::

   [ERROR DRT-1231] Pin u_counters0/fcs_count_q\[15\]$_SDFF_PP0_/SI does not have access point
   [ERROR DRT-1231] Pin u_counters4/hold_q\[83\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_counters5/fcs_count_q\[12\]$_SDFF_PP0_/SI does not have access point
   [ERROR DRT-1231] Pin u_counters6/hold_q\[53\]$_DFF_P_/SE does not have access point

The router's pin access had found an access point for every pin (``#stdCellPinNoAp = 0``). In
the final layout, whose new cells the same legalization placed, the nearest delay cell stands
6.2 um from the four instances (centre to centre, along x plus y) and the nearest cell of the
slew ECO's swaps 15.9 um; the cause inside the router was not found. Since 43e7952 the stage clears the wires of every net after the incremental global
route and the router routes the whole block again from the guides, as the flow's routing step
does: 8,313 violations after the first pass, 576 after the third, 1 after the fourth and 0 at
the end, in 83 min on 8 threads, against 8,289 and 83 min in the block's first routing. The
layout then went through fill, the final report and GDS with the flow's steps.

Sign-off
--------

The record run on that layout ended SIGNOFF OPEN, 24 passed, open only on signoff/pending rows:
the locked bench's three runs at 0.8 ns and the gatesim, coverage and mutants items that they
hold up, the VDD count (tool row) and levels, which reads the tile's OPEN report::

   PASS  slack        57 of 57 items passed
   OPEN  bench        13 of 16 items passed
   OPEN  gatesim      18 of 24 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  ir           2 of 3 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  levels       0 of 1 items passed
   SIGNOFF OPEN guntur_crc_1g25 (not signed off): 24 passed; open: bench, coverage, mutants,
   gatesim, ir, levels; not applicable: frozen, antenna, faults, record

=========================  ====================================================================
figure                     record run, layout of 43e7952
=========================  ====================================================================
setup, func and standby    +34.7 / +256.4 ps (SS / FF), ``iso_q`` to ``u_tile1/scan_in[1]`` at SS
setup, shift               +31.4 / +375.3 ps, ``pwr_rx_good`` to ``u_good_sync/meta_q`` at SS
hold, every mode           +27.2 / +6.4 ps, ``u_counters4/length_count_q[1]`` to
                           ``word_frame_err_q[2]`` SI at FF
removal, shift             +61.9 / +17.7 ps, ``rst_n`` to ``u_clk_reset_sync/sync_q``
drop VDD_RX                1.6744% at u_tile0 (1.8%)
drop VSS                   1.5959% at u_tile6 (1.8%)
drop VDD, as counted       5.9893% at u_tile4 (tool row, each tile's whole power on VDD)
power                      165.27 mW on the peak workload
cells                      18,958 synthesized; 3,871.4 um2 of the block's own cell area
=========================  ====================================================================

The misses that the clean checkout of b941068 showed are met: ``scan_in[6]`` into
``u_tile4/scan_in[2]`` and ``pwr_rx_good`` into ``meta_q`` are no longer among the worst
paths, the worst hold at FF is +6.4 ps in every mode, and VDD_RX and VSS read 0.21 and 0.22
points better than on release 1.2's grid. Sign-off's VDD count stays over its limit: it
charges each tile's whole 19.52 mW to VDD, where a tile draws 3.72 mW from it. ``make
grade-targets`` reproduces that count within 0.021 points at every tile (6.010% against
5.989%) and, with each tile's own VDD current, reads VDD 1.517% in the block (at the top
cells) and 2.259% over both levels at 1.25 times peak (u_tile4), against 1.8% and 3%; VDD_RX
and VSS with their own currents read 1.332% and 1.547% in the block.

The own scripts on the same layout (``make signoff``'s steps, at 43e7952):

- ``make grade-scan-shift``: tile 4 chains, 3,721 flops; block 8 chains, 35,413 flops; pass.
- ``make grade-fourstate-final``: reset, standby, rail and rail-at-fall runs pass.
- ``make grade-flat-timing`` (both netlists, each level's sign-off parasitics): pass; setup
  func +3.8 / +164.1 ps, standby +22.1 / +196.6 ps, shift +54.5 / +370.6 ps (SS / FF); hold
  func +27.2 / +4.2 ps, standby +27.2 / +6.4 ps, shift +14.7 / +0.3 ps. Flat hold inside the
  tiles is thin at FF: +0.3 ps in shift mode and +4.2 ps in ``func``.
- ``make grade-targets``: 0 failed (the drops above; the VDD count at 1.25 times peak, 8.142%
  at u_tile4, is listed and not judged there, as the tool row says).
- ``make grade-power-table``: 165.27 mW, of which 156.16 mW in the eight tiles and 9.10 mW in
  the block's own cells (build/power/release-1.3).
- ``make grade-isolation-check``: 118 clamp inputs in the tile and the 16 switched tile pins of
  the block, 0 problems.

The tile's record run of the same build (``signoff run signoff/crc_tile_1g25.toml --record -j
6``, with the tile's ECO of flow/crc_tile/eco_grade.tcl) ended SIGNOFF OPEN, 24 passed, open
on the locked bench's three runs and the items that they hold up (signoff/pending): setup func
+23.4 / +124.6 ps and standby +18.4 / +119.6 ps (SS / FF), hold func and shift +31.7 / +1.0 ps
and standby +34.7 / +7.4 ps, 19.52 mW, drop 0.599% at its worst rail against 0.6%.

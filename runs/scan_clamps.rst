Scan clamps beside their tile pins
==================================

Each tile drives ``scan_out[0]`` and ``scan_out[1]`` from its switched chains, and the block's
power intent (``iso_rx_scan``) isolates the sixteen pins in the parent by ``u_scan_clamp`` on
``pwr_iso`` (guntur-crc integration notes, section Isolation and standby outputs). In release
1.2's first block layout three of these pins drove an always-on repair buffer ahead of their
clamp (runs/power_intent_scan.rst, section Block outputs), so in standby those buffers took an
input from VDD_RX that floats. This record gives the cause, the mend in the block's flow, the
check that holds it, and release 1.2's block laid out again with the mended flow and signed off.

Cause
-----

Nothing in the block's flow kept a clamp near the pin that drives it, nor the net between
them out of repair. The placer put each clamp where its wires pulled it, most of them beside
the scan input of the next tile, about 88 um east of the driving pin: on release 1.2's first
layout (rebuilt at commit bf7fa32), 12 of the 16 clamps lay 14.0 to 91.8 um from their pins
after placement, and the repair of slew at global route buffered three of those nets
(``u_scan_clamp/wire5365`` to ``wire5367``, BUFx6f on VDD, ahead of the clamps of
``scan_out[1]`` of tiles 4, 6 and 0).

The mend
--------

- ``flow/guntur_crc/clamps.tcl`` (commit b819af6), sourced from ``place.tcl`` where
  ``BLOCK_ISOLATION_CLAMPS`` is 1 (``flow/guntur_crc/gated_config.mk``, so release 1.2 and the
  1.25 GHz grade): before global placement each clamp gate is fixed (FIRM) on the free site
  nearest to the switched tile pin that drives it, within 5 um, and the net from the pin to the
  gate is marked dont_touch. The switched pins are read from the tile's power intent
  (``set_port_attributes ... -driver_supply SS_RX`` in ``upf/crc_tile.upf``), and the script
  stops where a pin does not drive one ``u_scan_clamp`` gate alone or no site is free. Every
  later stage of the flow, and each ECO, keeps both.
- OpenROAD's pin swapping in ``repair_timing`` then stopped the clock tree stage with
  ODB-0373 ("Attempt to connect iterm to dont_touch net switched_scan_out[14]"): it reconnects a
  dont_touch net to the gate's other input. The gated flow therefore sets ``SKIP_PIN_SWAP = 1``
  (commit 8623fed), for every stage's timing repair, the floorplan's included.
- The release 1.2 layout's swap ECO took the port buffer of ``scan_in[4]`` to HB2xp67 on the
  router's database. On the new layout the router reached that BUFx2's output at a point that
  HB2xp67's pin does not cover, and sign-off's ``lvs`` failed (net1290 open from
  ``u_tile0/scan_in[0]`` and shorted inside ``input1291``). ``flow/guntur_crc/eco_swap.tcl``
  now makes the other swaps alone and leaves that buffer a BUFx2: flat timing of the new layout without the swap (sign-off's parasitics
  of a ``--only parasitics,lvs,slack`` run, func mode) holds ``scan_in[4]`` into tile 0 by
  +15.4 ps at FF, where the first layout needed the swap for +1.1 ps, and no scan input by
  less than +4.2 ps. The buffer's swap is ``flow/guntur_crc/eco_swap_scan_in.tcl``, in the tree
  and outside the build; up to commit 988e80c it was part of ``eco_swap.tcl``, on the first
  layout.

Releases 1.0 and 1.1 keep their flow: ``BLOCK_ISOLATION_CLAMPS`` is unset there. Their
placement stage now runs again by content, since ``place.tcl`` changed, and with the switch
unset it sources nothing new; that rerun was not made, and their blocks were not read for
this, since neither is built on this machine.

The check
---------

``scripts/check_isolation.py`` (``make isolation-check``) reads a routed tile and a placed and
a routed block. At the tile every ``u_iso_clamp`` gate must lie in the always-on region with
exactly one input driven from the switched region. At the block every switched tile pin must
drive one ``u_scan_clamp`` gate and nothing else, lie within 5 um of it, and its net must be
dont_touch. ``make isolation-check-selftest`` runs it on four wrong copies of the routed
databases (a switched driver moved into the always-on group, a buffer ahead of a clamp, a
clamp moved 50 um, a clamp net open to repair); each fails with the message naming its fault,
and the unchanged databases pass.

On release 1.2's first layout (rebuilt at bf7fa32) the check fails:

.. code-block:: text

   3_place.odb: FAIL isolation inputs (block, 16 switched tile pins): 28 problems
                (12 clamps 14.0 to 91.8 um from their pins, 16 nets not dont_touch)
   6_final.odb: FAIL isolation inputs (block, 16 switched tile pins): 29 problems
                (u_tile0, u_tile4 and u_tile6 scan_out[1] drive wire5367, wire5365 and
                wire5366; 9 clamps 13.9 to 91.8 um away; 16 nets not dont_touch; 13 distinct
                clamps serve the 16 pins)
   tile 6_final.odb: PASS isolation inputs (tile, 118 clamp inputs): 0 problems

Release 1.2's block laid out again
----------------------------------

The build folder held release 1.2's tile and first block layout, rebuilt at bf7fa32
(runs/power_intent_scan.rst). The tile's inputs did not change, so its layout, views and
sign-off stand; by content the block ran again from synthesis, whose configuration changed.

==================================================  ===========  ===========
step                                                from         wall clock
==================================================  ===========  ===========
block flow at b819af6, stopped by ODB-0373          22:16        9 min
block flow at 8623fed, synthesis to GDS             22:34        48 min
views                                               23:28        2 min
block sign-off, record, stopped on ``lvs``          23:29        33 min
final stage without the ``scan_in[4]`` swap, views  00:02        6 min
sign-off ``--only parasitics,lvs,slack``            00:09        4 min
flat timing of that run                             00:14        4 min
block sign-off, record, ``-j 12``                   00:20        45 min
scan shift and four-state runs                      00:20        22 min
``make gated-boundary-paths`` (func)                00:48        4 min
block sign-off, release, ``-j 8``                   01:08        61 min
flat timing, targets, power table, isolation check  01:08        19 min
==================================================  ===========  ===========

Each block flow run is ``make gated-block-final`` (8 threads); the one at 8623fed made the
swaps of the first layout's ECO, the final stage after it the same swaps less that of
``scan_in[4]``.
The stopped record run is the one whose ``lvs`` found net1290 (above); the ``--only`` run
wrote to ``build/signoff-probe/clamps``.

The swaps that the final stage made ran first from a copy of the swap ECO without the
``scan_in[4]`` section (commit 5cb437f); afterwards that copy was folded back into
``eco_swap.tcl``, whose ``scan_in[4]`` section moved to ``eco_swap_scan_in.tcl``, and the final
stage and ``make gated-views`` ran again at 02:12 (5 min): the routed DEF and the netlist equal
the signed-off ones byte for byte, outside the DEF's date line, and the pin and bump views equal
the committed ones. The GDS was written again and not compared.

The placement is a new one: of the 27,660 cells that both placements hold, 20,656 moved, by a
median of 1.6 um and 700 by more than 10 um, since fixing 16 clamps changes the placer's
start. The clock tree is built the same way and keeps its cell names, so every swap of
``eco_swap.tcl`` found its cells (FLW 783: 86 drivers to LVT against 85; FLW 787, 789
and 791 as before). Hold repair at global route inserted 513 buffers (first layout: 523).

Verdicts:

.. code-block:: text

   SIGNOFF OPEN guntur_crc_gated (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record
   SIGNOFF FAIL guntur_crc_gated (not signed off): 30 passed; failed: ir; not applicable: frozen, antenna, faults   (--release)

The record run wrote the block's 18 figures to runs/signoff.csv; against the first layout's,
setup slack rose from +70.3 to +79.0 ps, hold slack fell from +2.3 to +1.3 ps, power went
from 132.06 to 132.05 mW, cell area from 3,849.5 to 3,855.6 um2 and wire from 213,960 to
214,918 um. The tool row of ``ir`` was tried again: drop/VDD 4.0149% at ``u_tile4`` with
sign-off 1.6d, the same count as before; VDD_RX 1.5079% and VSS 1.455% pass.

The release run counts the open VDD tool row as failed, and it is the only failed item; its
20 figures lie within the record's tolerance of runs/signoff.csv (``record``, 20 of 20), as in
release 1.2's release build.

Worst slack per mode, outputs included, TNS 0 in every mode and corner:

==================  ====================  ====================
block mode          setup SS / FF (ps)    hold SS / FF (ps)
==================  ====================  ====================
func                +79.0 / +208.1        +16.4 / +1.3
standby             +79.0 / +208.1        +16.4 / +1.3
shift               +252.5 / +587.4       +16.4 / +1.3
==================  ====================  ====================

The worst setup at SS is a counter's clock gate enable (``u_counters1``), and the isolation
enable to ``scan_out[3]`` keeps +101.7 ps. The worst hold at FF is ``scan_in[7]`` into
``u_tile0/scan_in[3]`` through the tile's fast view, +1.3 ps (flat timing reads +4.25 ps for
it). Removal in shift mode +62.2 / +12.2 ps at SS / FF. Port registers lie within 24.4 ps of
the mean at SS (first layout: 27.4 ps), and the clock slew is at most 39.5 ps at typical.

Own checks on the new layout:

===========================  ========  ==============================================================
check                        result    figures
===========================  ========  ==============================================================
isolation, block placed      pass      16 switched pins, each 1.58 um from its clamp
isolation, block routed      pass      16 switched pins, each 1.58 to 1.69 um from its clamp, alone
isolation, tile              pass      118 clamp gates, each with one input from VDD_RX
isolation selftest           pass      4 wrong copies fail, both levels as built pass
scan shift, tile and block   pass      4 chains, 3,721 flops; 8 chains, 35,413 flops
four-state runs              pass      ``reset`` 287 s, ``standby`` 863 s, ``rail`` 608 s,
                                       ``rail_at_fall`` 252 s
flat timing                  pass      setup SS / FF: func +50.4 / +212.0 ps, standby +79.0 /
                                       +212.3 ps, shift +272.5 / +583.4 ps; hold SS / FF: func
                                       and standby +16.4 / +1.8 ps, shift +8.4 / +1.8 ps; TNS 0;
                                       no net without parasitics
``make targets``             pass      per-rail IR at 1.25 x peak: VDD 1.624%, VDD_RX 1.978%, VSS
                                       2.285% (block VDD 1.026%); SLVT 0.3% tile, 0% block
views                        pass      the block's pin and bump views equal the committed ones
                                       (sign-off's ``rebuilt`` too)
power table                  pass      VDD_RX / VDD in mW: peak 110.8 / 33.4, idle 45.8 / 30.8,
                                       standby off / 30.7 (first layout: 110.8 / 33.4, 45.8 /
                                       30.8, off / 30.8)
===========================  ========  ==============================================================

Flat timing's worst hold at FF, +1.8 ps, is a pclk scan hop in ``u_counters3``
(``snap_state_q[1]`` to ``copy_q[33]``); ``scan_in[4]``, which needed the first layout's
port buffer swap, keeps +15.4 ps.

Loads of the sixteen switched tile pins in the routed block (``make gated-isolation-check``):

.. code-block:: text

   switched pin           net                          dont_touch distance um  loads
   u_tile0/scan_out[0]    switched_scan_out\[0\]       true              1.58  u_scan_clamp/g_bit\[0\].u_and/A (AND2x2_ASAP7_75t_R)
   u_tile0/scan_out[1]    switched_scan_out\[1\]       true              1.58  u_scan_clamp/g_bit\[1\].u_and/A (AND2x2_ASAP7_75t_R)
   u_tile1/scan_out[0]    switched_scan_out\[2\]       true              1.58  u_scan_clamp/g_bit\[2\].u_and/A (AND2x2_ASAP7_75t_R)
   u_tile1/scan_out[1]    switched_scan_out\[3\]       true              1.58  u_scan_clamp/g_bit\[3\].u_and/A (AND2x2_ASAP7_75t_L)
   u_tile2/scan_out[0]    switched_scan_out\[4\]       true              1.58  u_scan_clamp/g_bit\[4\].u_and/A (AND2x2_ASAP7_75t_R)
   u_tile2/scan_out[1]    switched_scan_out\[5\]       true              1.58  u_scan_clamp/g_bit\[5\].u_and/A (AND2x2_ASAP7_75t_R)
   u_tile3/scan_out[0]    switched_scan_out\[6\]       true              1.58  u_scan_clamp/g_bit\[6\].u_and/A (AND2x2_ASAP7_75t_R)
   u_tile3/scan_out[1]    switched_scan_out\[7\]       true              1.58  u_scan_clamp/g_bit\[7\].u_and/A (AND2x2_ASAP7_75t_L)
   u_tile4/scan_out[0]    switched_scan_out\[8\]       true              1.58  u_scan_clamp/g_bit\[8\].u_and/A (AND2x2_ASAP7_75t_R)
   u_tile4/scan_out[1]    switched_scan_out\[9\]       true              1.58  u_scan_clamp/g_bit\[9\].u_and/A (AND2x2_ASAP7_75t_R)
   u_tile5/scan_out[0]    switched_scan_out\[10\]      true              1.58  u_scan_clamp/g_bit\[10\].u_and/A (AND2x2_ASAP7_75t_R)
   u_tile5/scan_out[1]    switched_scan_out\[11\]      true              1.58  u_scan_clamp/g_bit\[11\].u_and/A (AND2x2_ASAP7_75t_L)
   u_tile6/scan_out[0]    switched_scan_out\[12\]      true              1.58  u_scan_clamp/g_bit\[12\].u_and/A (AND2x2_ASAP7_75t_R)
   u_tile6/scan_out[1]    switched_scan_out\[13\]      true              1.58  u_scan_clamp/g_bit\[13\].u_and/A (AND2x2_ASAP7_75t_R)
   u_tile7/scan_out[0]    switched_scan_out\[14\]      true              1.65  u_scan_clamp/g_bit\[14\].u_and/A (AND2x4_ASAP7_75t_L)
   u_tile7/scan_out[1]    switched_scan_out\[15\]      true              1.69  u_scan_clamp/g_bit\[15\].u_and/A (AND2x4_ASAP7_75t_L)
   PASS isolation inputs (block, 16 switched tile pins): 0 problems

Built from a clean checkout
---------------------------

``make signoff-1.2`` then ran from a clean checkout of commit 16f10a1 on an empty build folder,
on this machine (15 cores), from 03:23 to 08:13 (4 h 50 min). A CI run (``.ci/run``, 46 min)
shared the machine for its first 46 minutes, and the tile's sign-off ran beside the block's
flow, as the target runs them.

==================================================  ===========  ===========
step                                                from         ends
==================================================  ===========  ===========
tile flow, synthesis to GDS, and tile views         03:23        04:40
tile sign-off, record, ``-j 6``                     04:40        06:07
block flow, synthesis to GDS, swap ECO, views       04:40        06:47
block sign-off, record, ``-j 12``                   06:47        07:51
scan shift and four-state runs                      06:47        07:10
flat timing, targets, power table, isolation check  07:51        08:13
==================================================  ===========  ===========

The figures are those above; the routed DEF of the earlier build was gone with its machine and was
not compared:

- Tile: SIGNOFF PASS, 28 passed. Block: SIGNOFF OPEN, 29 passed, ``ir`` open on the VDD tool
  row alone, tried again at 4.0149% at ``u_tile4`` with sign-off 1.6d; VDD_RX and VSS pass.
- Both record runs rewrote runs/signoff.csv with the same 36 figures of the two levels, byte
  for byte: setup +79.0 ps and hold +1.3 ps in the block, 132.05 mW, cell area 3,855.6 um2,
  wire 214,918 um.
- Hold repair at global route inserted 513 buffers, as before.
- ``make gated-views`` found the block's pin and bump views and the tile's pin view equal to
  the committed ones.
- The loads of the sixteen switched tile pins equal the table above, and
  ``make gated-isolation-check-selftest`` passes.
- Scan shift (4 and 8 chains) and the four four-state runs pass.
- Flat timing gives the same slacks to the tenth of a picosecond: setup func +50.4 / +212.0 ps,
  hold +16.4 / +1.8 ps.
- ``make targets`` gives VDD 1.624%, VDD_RX 1.978% and VSS 2.285% at 1.25 x peak, and the
  power table gives the same mode figures.

The release run at the release bars was not repeated on this build.

======================
guntur-crc release 1.1
======================

Release 1.1 is commit 2146902: release 1.0 with snapshot CLEAR (SNAPSHOT bit 0, guntur-crc
interface, section Counter registers), built as an ECO on release 1.0's routed block. It was
built from a clean checkout with an empty build folder, on 15 cores, with the flow's thread
counts as committed (tile stages 4 threads, tile routing 6, block 8, ECO 8). Commit 2d02618
changes only the order in which ``make signoff`` starts its sign-off runs (see Procedure); the
flow, the ECO script and every sign-off configuration are the same as at 2146902.

Changes since release 1.0
=========================

- CLEAR: with SNAPSHOT's write data bit 0 at 1, a port's five counters restart at the capture
  edge, so that over any sequence of such snapshots each frame end and abort is counted once.
  With bit 0 at 0 a snapshot is release 1.0's. The RTL and bench changes are patches in eco/,
  applied to a copy of rtl/ and tb/. rtl/ and tb/ stay at release 1.0, and ``make`` still
  builds release 1.0's layout first.
- The ECO stage ``flow/guntur_crc/eco_clear.tcl`` adds 456 cells to release 1.0's routed block,
  moves none, and routes again only the nets that it touched and the neighbours that the router
  moved (runs/guntur_crc_eco_clear.rst).
- The changed block has its own sign-off configuration, signoff/guntur_crc_eco.toml: the same
  locked limits, a frozen table against release 1.0's routed database, and goals on what the
  ECO may change.
- The hand-off views come from the changed block. Its pin and bump views equal release 1.0's.
- Integration notes: the views' known limits with their figures, CLEAR for software, and the
  changed block's insertion delays.

Procedure
=========

``make signoff`` was started at 12:47 in a clone of 2146902 whose build folder was empty. It
built the tile to GDS and its views, ran the tile's sign-off beside the block's flow, built
release 1.0's block to GDS, synthesized the patched RTL, ran the ECO stage and built the
hand-off views.

The recipe of 2146902 started release 1.0's block sign-off as soon as the block was built
(15:48), and the changed block's as soon as the ECO was built (17:09). Both started before
``make views`` had written the pin and bump views that their ``[[rebuilt]]`` entries read, and
both failed that check::

   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.built: there is no file build/views/guntur_crc/guntur_crc_pins.csv

The recipe of 2146902 stopped here. ``make signoff`` was stopped at 17:31, with its
simulations left running, and the remaining steps were run by hand in the same build, in the
order that commit 2d02618 restores (views first, then both block sign-offs):

#. ``signoff run signoff/guntur_crc.toml --record -j 4`` (17:30)
#. ``signoff run signoff/guntur_crc_eco.toml --record -j 8`` (17:31)
#. ``make -k views scan-shift fourstate-final``, the recipe's own step, which had started at 17:09
   and ran to its end
#. ``make flat-timing`` once the changed block's record run had written its parasitics
   (18:15), and ``make targets`` once that run had ended

``make release`` was not run as one command. Its three runs were started by hand with the
recipe's commands (``--release``, each in its own folder under build/signoff-release):

- the tile's at 15:38, after the tile's record run had ended;
- release 1.0's block at 17:20, when the views were built;
- the changed block's at 17:32, beside its record run. It was stopped at 18:55 with its drc at
  9 of 164 windows, so that the record run got the cores before the session's end.

The record runs rewrote runs/signoff.csv unchanged: ``git diff`` of the clone showed no change after each of them.

A separate release run of the changed block was made in the working build of commit e308551
(``signoff run signoff/guntur_crc_eco.toml --release -j 4``, 13:17 to 17:07), whose databases
equal this build's: SIGNOFF FAIL, 31 passed, failed ``ir`` on the VDD row alone.

Stage times
===========

From the times at which each stage's database appeared. Runs beside each other share the 15
cores, and a release run of the working build used 4 of them from 13:17 to 17:07.

==========================================  ===========  ===========
stage                                       from         wall clock
==========================================  ===========  ===========
tile synthesis                              12:47        3 min
tile floorplan to global route              12:50        28 min
tile detailed route                         13:18        41 min
tile fill, final report, GDS and views      13:59        8 min
tile sign-off, record                       14:07        27 min
block synthesis                             14:07        3 min
block floorplan and placement               14:10        12 min
block clock tree and global route           14:22        15 min
block detailed route and slew ECO           14:37        64 min
block final report and GDS                  15:41        7 min
ECO synthesis                               15:48        1 min
ECO stage to GDS                            15:49        80 min
views                                       17:09        7 min
scan shift and four-state runs              17:16        29 min
release 1.0 block sign-off, record          17:30        104 min
changed block sign-off, record              17:31        113 min
flat timing                                 18:15        8 min
tile release run                            15:38        67 min
release 1.0 block release run               17:20        107 min
changed block release run                   17:32        stopped at 18:55
==========================================  ===========  ===========

Detailed routing of the ECO went as in the record of the ECO (runs/guntur_crc_eco_clear.rst):
456 cells added, 873 nets to route again, 1,999 markers in the first iteration, then 154 and
139, and 0 at the end, with no antenna violation.

Databases
=========

Compared with the working build of commit e308551, from which the README's figures before this
release came, by sha1:

- equal: the tile's ``3_5_place_dp``, ``4_1_cts``, ``5_1_grt``, ``5_2_route``, ``6_1_fill`` and
  ``6_final`` databases; release 1.0's block ``1_synth``, ``3_5_place_dp``, ``4_1_cts``,
  ``5_1_grt``, ``5_2_route``, ``6_1_fill`` and ``6_final`` databases and its final DEF and
  netlist; the ECO's ``5_eco_start``, ``6_1_fill`` and ``6_final`` databases and its final DEF
  and netlist.
- release 1.0's block SPEF differs only in its ``*DATE`` line, and its GDS, which differs by
  sha1, reads identical in KLayout's layout comparison (``LayoutDiff``).
- the ECO's synthesized netlist differs only in the build folder's path inside ``src``
  attributes.

Other files were not compared.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS crc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS crc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF FAIL guntur_crc (not signed off): 28 passed; failed: rebuilt; open: ir; ...   (record, started before the views)
   SIGNOFF OPEN guntur_crc (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record   (record, run again after the views)
   SIGNOFF FAIL guntur_crc (not signed off): 30 passed; failed: ir; not applicable: frozen, antenna, faults   (--release)
   SIGNOFF OPEN guntur_crc_eco (not signed off): 30 passed; open: ir; not applicable: antenna, faults, record   (record)
   SIGNOFF FAIL guntur_crc_eco (not signed off): 31 passed; failed: ir; not applicable: antenna, faults   (--release, working build of e308551)

The release bars allow no open item, so both block release runs fail on the VDD row, the one
item that is open in signoff/pending as a tool row. Each release run's ``record`` check found
all its figures within 2% of runs/signoff.csv.

Figures of the changed block (setup and hold WNS, TNS 0 in every mode), from its record run:

===============================  ====================  ====================  ================
mode                             setup SS / FF (ps)    hold SS / FF (ps)     TNS
===============================  ====================  ====================  ================
func                             +51.2 / +201.8        +12.7 / +3.3          0
standby                          +51.2 / +201.8        +12.7 / +3.3          0
shift                            +291.7 / +621.2       +12.7 / +3.3          0
===============================  ====================  ====================  ================

- frozen: 7 of 7 pass against release 1.0's database; cells_added 456, cells_removed 0,
  cells_resized 0, cells_moved 0, nets_rerouted 979. The goals on those figures pass in the
  record run.
- drop: VDD_RX 1.648% at u_tile0 and VSS 1.625% at u_tile6 pass 1.8%; VDD 4.484% at u_tile4 as
  sign-off counts it (open, tool row).
- bench 16 of 16, coverage lines 99.0% and branches 99.0%, mutants 100% (control 95%), gatesim,
  equiv against the resynthesized patched RTL and ``rtl`` against the patched RTL: pass.
- cell area 4,260.0 um2, wire length 235,252 um, 28,380 cells placed, 148.4 mW.

These equal the figures of the build of e308551 (runs/guntur_crc_eco_clear.rst).

Release 1.0's block in its release run: setup func and standby +54.1 / +204.3 ps, shift +292.7 /
+622.0 ps at SS / FF, hold +12.4 / +3.3 ps in every mode; drop VDD_RX 1.648%, VSS 1.625%,
VDD 4.483% as counted. The tile: setup func +53.9 / +241.7 ps, standby +158.2 / +268.7 ps,
shift +766.8 / +890.6 ps, hold +30.4 / +7.5 ps; drop 0.375% VDD, 0.300% VDD_RX, 0.381% VSS.

Own checks
==========

On the changed block, in this build:

===========================  ========  ==============================================================
check                        result    figures
===========================  ========  ==============================================================
scan shift, tile             pass      4 chains, 3,721 flops
scan shift, block            pass      8 chains, 35,413 flops
four-state ``reset``         pass      420 s
four-state ``standby``       pass      1,392 s
four-state ``rail``          pass      1,088 s, rail lost 8 cycles after the power-good fall
four-state ``rail_at_fall``  pass      363 s
flat timing                  pass      setup SS / FF: func +53.9 / +217.8 ps, standby +60.3 /
                                       +211.2 ps, shift +278.2 / +605.3 ps; hold +20.4 / +3.3 ps
                                       in every mode; TNS 0
``make targets``             pass      per-rail IR at 1.25 x peak: VDD 1.693%, VDD_RX 2.053%, VSS
                                       2.460% (block VDD 1.171%); per-tile table as counted:
                                       VDD_RX 2.434%, VSS 2.508%
views                        pass      both levels; the pin and bump views equal their committed
                                       copies (sign-off's ``rebuilt``)
===========================  ========  ==============================================================

What is signed off and what is open
===================================

Signed off: the tile ``crc_tile`` (SIGNOFF PASS, and PASS at the release bars).

Open:

- The VDD drop of both block configurations as sign-off counts it (4.48%), a tool row in
  signoff/pending for each: sign-off charges each tile's whole 17.04 mW to VDD, where a tile
  draws 3.10 mW from it. The per-rail analysis of ``make targets`` stands in. It was tried again
  in every block run of this build, with signoff 1.6d, and reads the same.
- The changed block's release run was not made in this build: it was stopped at 18:55 with its
  drc at 9 of 164 windows, to leave the cores to the record run before the session's end. The
  release run of the working build of e308551, whose databases equal this build's, stands in
  for it: SIGNOFF FAIL on the VDD row alone, 31 passed, and its ``record`` check passed.
- ``make signoff`` and ``make release`` as committed at 2d02618 have not run end to end in one
  build; this release ran the same steps by hand in the order that 2d02618 uses.

Known weaknesses of the changed block are listed in runs/guntur_crc_eco_clear.rst (section
Known weaknesses) and stand.

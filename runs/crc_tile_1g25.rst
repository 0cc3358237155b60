crc_tile at 0.8 ns
==================

The grade's tile is release 1.2's RTL and floorplan with clk at 0.8 ns, laid out anew in
build/crc_tile_1g25 (``make grade-tile-*``). The runs below decided its constraints and its
hold repair. Figures are the flow's own at global route (global-route parasitics), SS for
setup and both corners for hold, unless a line says otherwise.

First run
---------

The first run kept every setting of release 1.2 but the period, with the tile's ``rx_``
budget at 0.41 ns and ``pwr_`` at 0.50 ns. Placement, before any timing repair, missed by
27 ps on the clamp enable into ``pb_``, where one BUFx24 drove 101 clamps along the north
edge, and by 8 ps on the S5 residue compare. Everything else in S4 kept +5.6 ps (residue) and
+29.4 ps (length) with ideal clocks::

   GROUP    -27.0 ps    58 pb_data[*]
   GROUP     -8.2 ps     8 u_frame_check/status_fcs_err[*]$_DFF_P_
   GROUP      5.6 ps   512 u_channel_state/g_chan[*].residue_q[*]$_DFF_P_
   GROUP     29.4 ps   256 u_channel_state/g_chan[*].length_q[*]$_DFF_P_

After the tree, the repair (setup 30 ps past zero, with the threshold swap free to use SLVT)
left WNS 0 with +30.6 ps of worst slack, and global route kept +30.6 ps with no overflow.
SLVT took 264 of 21,942 cells (1.2%). No RTL change was needed for S4 or S5, so the select
copies that the specification plans as the second step were not taken.

Hold buffers
------------

Release 1.2's tile held 1,807 hold buffers against release 1.1's 1,517. Traced to the port
each chain of them starts from, on the routed databases:

==================  =====================  =====================  ====================
Port                Release 1.1 (rebuilt)  Release 1.2 (release)  Grade, global route
==================  =====================  =====================  ====================
``pt_in_data``      1,097                  1,410                  997
``rx_*``            354                    352                    353
``pwr_*``           11                     14                     9
others              55                     31                     24
all                 1,517                  1,807                  1,383
==================  =====================  =====================  ====================

Release 1.1's tile was rebuilt through global route from its commit's scripts for this count
and gave its recorded 1,517. The rise is on the pass-through inputs alone, 0.8 buffers a bit.
Its cause is the tree: with the channel and copy gates, the builder delays the always-on branch
further. Measured at FF on release 1.1's rebuilt tile and on the grade's first run, whose tree
is built as release 1.2's, the insertion rose from 153.9 to 171.9 ps and the pass-through
registers moved from 9.2 ps to 4.7 ps ahead of the mean arrival from which the inputs'
minimum delay counts. The 10% between the early and late derates on the longer insertion adds 1.8 ps, and
the lost lead 4.5 ps, about 6.3 ps a bit.

Those inputs carry most of the tile's hold buffers because they are repaired 15 ps past the
flow's 10 ps margin, which release 1.0 set after one of them missed hold by 9.6 ps at FF once
routed. In release 1.2's sign-off the same inputs kept 19.4 ps of hold at FF on the worst bit
and 33.0 ps on the median one (``rx_``: 8.9 and 18.6 ps), so the grade repairs them 5 ps past
the margin (``TILE_PT_HOLD_MARGIN``). That takes the pass-through inputs to 997 buffers and the
tile to 1,383.

Swapping all 18 clock gates for the strong LVT twin that the root gate already uses was tried
first. It moved the channel registers 6 ps earlier at FF but left the always-on branch's
delay buffers in place, so the pass-through registers moved later against the mean and the
tree took 1,790 hold buffers against 1,723. It was not kept.

Port budgets
------------

- ``rx_`` went from 0.41 to 0.47 ns (design review SG-3).
- ``pwr_`` went from 0.50 to 0.60 ns, to give the block's wire from the sequencer more of the
  period. At 0.60 ns the repair could not give ``pwr_clk_en_q`` the 57 ps of hold it needs at
  SS without breaking setup (the register's clock is 40 ps after the mean, and the input's
  window had 52 ps to spare)::

     [WARNING RSZ-0064] Unable to repair all hold checks within margin.
        final |  0 | 1714 | 0 | +3.8% | -59.043 | -173.392 | pwr_clk_en_q$_DFF_P_/D

  At 0.55 ns the worst is ``pwr_stop_q`` at -3.0 ps on the estimate of global route.

Runs
----

=====  ==================================================  ========  ============  =======
Run    Change                                              WNS (ps)  Worst (ps)    Hold
                                                                                   buffers
=====  ==================================================  ========  ============  =======
1      release 1.2's settings at 0.8 ns                    0         +30.6         1,737
2      every clock gate ICGx4_ASAP7_75t_L, rx_ at 0.47     stopped   after tree    1,790
4      pwr_ at 0.60, pass-through margin 5 ps              stopped   hold -59.0    1,714
5      pwr_ at 0.55                                        0         +24.7         1,383
=====  ==================================================  ========  ============  =======

Run 3 was stopped in placement when the ``pwr_`` budget changed. Run 5 is the one routed.

Sign-off of run 5
-----------------

Run 5 was routed (55 min on 6 threads, 0 violations after the fourth pass) and taken to GDS and
views by ``make grade-tile-views``. The record run ``signoff run signoff/crc_tile_1g25.toml
--record -j 6`` on it passed every layout, crossing, clock and power item, and failed on hold
and slew alone::

   FAIL  slack        54 of 57 items passed
         fail hold/func/FF: -0.007228 ns (at least 0), pwr_stop to pwr_stop_q$_DFF_P_/D;
              3 of 7452 endpoints miss, by 0.0166 ns in all
   FAIL  electrical   16 of 19 items passed
         fail slew/func/SS: 6 pins over; worst fanout2410/A 0.3306 ns (at most 0.32)
   OPEN  bench        13 of 16 items passed
   ERROR coverage     1 of 2 items passed

The three hold misses (``pwr_stop_q`` -7.2 ps, ``pwr_srst_q`` -5.2 ps, ``pwr_iso_q``
-4.2 ps) are the power control inputs whose setup window kept the flow's repair from the last
buffer (section Port budgets). Their leaf of the always-on tree comes 33 ps after the
reference register. The slew misses are six pins of the scan enable tree, up to 11 ps over
320 ps. flow/crc_tile/eco_grade.tcl mends both on the router's database (a delay cell
HB1xp67 in front of each of the three D pins, and a faster flavour for the driver of the scan
enable nets), and ``make grade-tile-views`` runs it ahead of fill. On this build its placement
was legal and its routing pass had reached 213 markers after the first iteration when it was
stopped for time, so its result is not yet known. The bench and coverage items are the locked
testbench's three misses at 0.8 ns (runs/speed_grade_bench.rst).

================================  ===================================================
figure                            run 5, SS / FF
================================  ===================================================
setup, func                       +24.8 / +135.1 ps, TNS 0
setup, standby                    +42.9 / +130.0 ps
setup, shift                      +596.6 / +705.9 ps
hold, func and shift              +13.5 / -7.2 ps
hold, standby                     +22.8 / -0.4 ps
power, peak workload (TT)         19.52 mW (release 1.2: 15.60 mW at 1.0 GHz)
IR drop, VDD / VDD_RX / VSS       0.524 / 0.451 / 0.599% (at most 0.6%)
SLVT at global route              319 of 21,590 cells (1.5%)
hold buffers                      1,383 (release 1.2: 1,807)
scan shift                        4 chains, 3,721 flops pass
================================  ===================================================

The worst VDD_RX point is again a leaf buffer of the switched tree
(``clkbuf_leaf_91_switched_clk_regs``), as in release 1.2 (``clkbuf_leaf_69``, beside three
more clock drivers in one row). The drop rose with the clock from 0.389% to 0.451%, 16%,
where power rose 25%. Its cause is the local current of clock drivers placed together on one
rail segment, and it was not changed in this layout. VSS stands at its share, 0.599% against
0.6%.

Content stamps
--------------

The stamps now name their files from the repository root. A fresh clone of commit edbdee7 in
another folder, given a copy of this build's tile folder and patched tree (``cp -a`` of
build/1g25 and build/crc_tile_1g25's stamps, objects and results), ran
``make grade-tile-place`` without starting any stage: the only line it printed was the
sub-make's own command line, and no synthesis or OpenROAD step ran.


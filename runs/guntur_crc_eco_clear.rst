guntur_crc: snapshot CLEAR as an ECO on release 1.0
====================================================

CLEAR (SNAPSHOT bit 0, guntur-crc interface, section Counter registers) was added to release
1.0's routed block by ``flow/guntur_crc/eco_clear.tcl`` (``make eco-final``), with rtl/ and
tb/ left at release 1.0 and the RTL change as ``eco/snapshot_clear_rtl.patch``. The patched
copy was synthesized with the release's settings (``make eco-synth``, 5,711 flops against
5,703: the eight CLEAR flops), and its netlist names the registers that the gate patch must
reproduce.

The patch
---------

The script works on nets of the routed database by query, port by port:

- A CLEAR flop (SDFHx1, named as synthesis names it, ``clear_q$_DFFE_PN_``) on the request
  flop's pclk leaf, behind an AO22 that holds it while the request is high and otherwise takes
  bus_pwdata[0]. It joins chain 7 right after the request flop.
- restart_n = NAND3(reset_n_q, not ack_q, request_sync and CLEAR) and keep = reset_n_q and
  restart_n. keep reaches the counters through eight BUFx4, each for 20 loads taken in order
  of x.
- Where a counter bit's D gate is an AND of reset_n_q (1,224 of 1,280 bits: AND2, AND3, AND4 or
  OA211 on B or C) and drives only that flop, the reset_n_q pin moves to keep. The other 56
  bits get an AND2 with keep in front of D, the same function, since their D already holds
  reset_n_q.
- The 17 low bits of each port (bits 0 to 3 of the four frame counters, bit 0 of ABORTED) get
  D or (restart and add), as NOR2(restart_n, add's QN) into an OR2.

Release cells are locked while the legalizer places the new ones in the nearest free sites,
so no release cell moves. Every net that gained or lost a pin loses its wires and is routed
again from an incremental global route.

First run: slew
---------------

The first run tapped bus_pwdata[0] at each tile's APB pin and drove the 17 low-bit gates and
keep's gate straight from the NAND3x1. It routed clean and passed equivalence, ``rtl``,
``frozen`` and ``slack``, but ``electrical`` failed::

   fail slew/func/SS: 78 pins over; worst u_counters7/eco_clear_mux/B2 0.5869 ns (at most 0.32),
        u_counters6/eco_clear_mux/B2 0.5442 ns (at most 0.32)

The tapped copies are the strip nets that the release's own slew stage had only just brought
under the limit, and the new load lengthened them by up to 34 um. The NAND3x1 read 355 ps at
SS on the placement estimate with its 18 loads spread over a port's counters. The script now
builds its own line of BUFx4 from the fabric's bus_pwdata[0] along the strip, one beside each
port's request flop, and puts a BUFx4 between restart_n and the low-bit gates. On the placement
estimate no pin is then over its slew or capacitance limit, and the restart path to a counter
has 374.6 ps of setup slack at SS.

Second run
----------

``make eco-final`` on 8 threads, with the script of commit c1a571c, release 1.0's database
from the build of commit 73e9416 (same layout as release 1.0)::

   [INFO FLW-0811] ECO: 456 cells added, 873 nets to route again.
   max displacement            1.4 u
   [INFO DRT-0199]   Number of violations = 1999.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 154.
   [INFO DRT-0199]   Number of violations = 139.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Detailed routing took 55 minutes, most of it the first two iterations, in which the router
routes the 873 nets around the release's wires and leaves those untouched. From the third
iteration it also moves neighbours, which cleared the markers. The incremental global route
printed no overflow. The cells added are 8 SDFHx1, 8 AO22, 8 INVx1, 8 NAND3x1, 144 NOR2x1,
136 OR2x2, 56 AND2x2, 8 AND2x4 and 80 BUFx4.

Sign-off of the changed block (``signoff run signoff/guntur_crc_eco.toml --record``, build of
commit e308551, 6 cores, 2 h 13 min): SIGNOFF OPEN, 30 passed, open ``ir`` on the VDD row alone,
as for release 1.0. The frozen table's figures: cells_added 456, cells_removed 0,
cells_resized 0, cells_moved 0, nets_rerouted 979; ports, pins, pin order, outline and placement
unchanged, and the clock tree changed only by the eight CLEAR flops that its ``except`` names.
The goals on those figures were run on their own (``--only frozen,goals``) and pass, since the
record run started before they were written. equiv against the resynthesized patched RTL and
``rtl`` against the patched RTL pass, as do bench (16 of 16), coverage, mutants (100%, control
mutants 95%) and gatesim (24 of 24).

========================================  ====================  ====================
figure (sign-off)                         release 1.0           changed block
========================================  ====================  ====================
setup WNS func SS / FF (ps)               +54.1 / +204.3        +51.2 / +201.8
setup WNS standby SS / FF (ps)            +54.1 / +204.3        +51.2 / +201.8
setup WNS shift SS / FF (ps)              +292.7 / +622.0       +291.7 / +621.2
hold WNS SS / FF, every mode (ps)         +12.4 / +3.3          +12.7 / +3.3
TNS                                       0                     0
port registers from the mean (ps)         31.1 (33.2 shift)     33.6
clock slew (ps)                           48.1                  48.2
cell area (um2)                           4,215.7               4,260.0
wire length (um)                          228,899               235,252
drop VDD_RX / VSS (%)                     1.65 / 1.62           1.648 / 1.625
drop VDD as sign-off counts it (%)        4.483                 4.484
========================================  ====================  ====================

The worst setup path is release 1.0's (``u_power_seq/iso_q`` through the scan clamps to
``scan_out[0]``), 3.9 ps later, because a rerouted neighbour added 0.8 fF to the clamp's
repeater net ``wire4697``. The CLEAR paths start at the CLEAR flop or the request's synchronizer
and reach the counters in 523 ps, with 442 ps left under the crossing bound of 1 ns.

Own checks on the changed block
-------------------------------

- Flat timing (``make flat-timing``): func +53.9 / +217.8 ps, standby +60.3 / +211.2 ps,
  shift +278.2 / +605.3 ps at SS / FF, hold +20.4 / +3.3 ps in every mode, TNS 0. PASS.
- Scan shift (``make scan-shift``): 8 chains, 35,413 flops, chain 7 at 2,506. PASS.
- Four-state runs of the final netlists (``make fourstate-final``): reset, standby, rail and
  rail_at_fall. PASS.
- ``make targets`` with the changed block's report: VDD_RX 2.434% and VSS 2.508% over both
  levels at 1.25 times peak as sign-off counts them, and with each rail's own current VDD
  1.693%, VDD_RX 2.053%, VSS 2.460% (block VDD 1.171%). PASS.
- ``make views`` from the changed block, and ``make views-check``: the pin and bump views equal
  the committed ones.

Not run
-------

- ``signoff run signoff/guntur_crc_eco.toml --release``: a release run takes as long as the
  record run and did not fit after it.
- A clean checkout built by ``make signoff`` and ``make release``, which release 1.1 needs.
  It was made later, with the same databases and figures (runs/release-1.1.rst).
- The sign-off of release 1.0's block was not run again on this build. Its database and
  constraints are those of the run of commit 73e9416; its configuration now takes the shared
  part from signoff/guntur_crc_shared.toml, which ``signoff validate`` reads alike.

Known weaknesses
----------------

- One control mutant of the CLEAR flop's hold path (``u_counters6.clear_q`` stuck at 1 while the
  request is high) survives the bench (sign-off's control mutants at 95%): at the specified
  clocks the capture follows the request by 2 to 3 clk cycles, within one pclk cycle, so the
  held value is never read after it could change. A bench with clk slower than a third of pclk
  would expose it.
- "The handshake that is still running keeps the CLEAR bit of the write that started it" cannot
  be seen at the ports: a handshake outlives its access only after ``rst_n``, when the counters
  read 0.
- Release 1.0's ``test=resets part=handshakes`` sweeps its resets over 45 cycles of a 105-cycle
  snapshot. tb/ stays at release 1.0, and the CLEAR phase of ``test=resets`` sweeps the whole
  handshake.

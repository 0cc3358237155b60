========================
guntur-crc design review
========================

The plan was reviewed against the requirements alone, by working concrete cases through it and
recomputing its budgets. Rows DR-1 to DR-12 are the faults that review showed. Rows SR-1 to
SR-4 are the cases that held when the fixes to the power sequence and the abort rule were
reviewed again. Rows CR-1 to CR-9 come from the review of snapshot CLEAR, the change after
release 1.0, against the requirements, the specification and the interface before its patch
was written. Rows GR-1 to GR-6 come from the review of clock gating and power recovery, the
change after release 1.1, against the same documents and the plan in the specification's
sections Clock gating and Power recovery. Rows SG-1 to SG-14 come from the review of the
1.25 GHz grade against the same documents and the specification's section Speed grade
1.25 GHz, with the cases that held listed after the table. The fixes are in guntur-crc
specification and guntur-crc interface. The bench
runs are named by their plusargs, model tests are under model/tests and layout runs are recorded
in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - high
     - Channel 5 opens a frame, and a later channel-5 word starts a new frame without ending
       it. Status rides only on end lanes, so the packet buffer keeps the first frame open for
       good and no counter moves. Standby, a channel disabled mid-frame and words dropped in
       reset leave frames open in the same way.
     - ``pb_abort``, and the rule that every forwarded SOF is closed by one end or one abort.
       Counters take an abort and all ends of a word.
     - ``test=violations``, ``test=standby``, with a scoreboard that requires each SOF closed
       once and checks counter deltas. Model tests.
   * - DR-2
     - medium
     - At two-byte segments, a frame ending in lane 2 and the next starting in lane 3 share a
       leaf. The new frame's write-back includes the old frame's byte, every frame starting on
       an odd lane fails its FCS, and Q(2) is never produced.
     - Leaves masked per lane at an SOF, with an in-segment prefix for every lane.
     - Model tests at widths 1, 2 and 4 against a direct CRC over every pair of SOF and EOF
       lanes, two frames in a word. ``test=mixes`` at the chosen width.
   * - DR-3
     - medium
     - A 16 um band has about 410 usable M4 and M6 tracks, and the bus alone needs 385 with 385
       pins per side. An 11 um edge column only as tall as the band is 80% full.
     - Pass-through pins over 30 um of each side edge, bus wires allowed over the upper
       switched rows with no always-on cell outside the band, edge columns at full tile
       height.
     - Tile global route at floorplan with the pins and the pass-through register placed
       (runs/). CI floorplan check of cells in the wrong region and of column density.
   * - DR-4
     - high
     - Standby ends with the request high and power-good still high. A wake in cycle 40 passes
       the power-good wait at once, the regulator acts in cycle 60, and the fall goes unseen
       because power-good was watched only in the active state. Isolation opens on a dead rail.
     - Low synchronized power-good is a level condition from CLK_ON to RESET, and the request is
       held for OFF_MIN cycles.
     - ``test=standby`` with a regulator model (response delay, soft-start dip): power-good
       dropped in each cycle of drain, settling and reset hold, and a wake in each cycle
       between request and fall. An assertion in ``crc_power_seq`` that isolation is never
       released while synchronized power-good is low.
   * - DR-5
     - high
     - The tile could not stop taking words at standby entry. Isolation clamped seven words in
       flight, frames on all sixteen channels stayed open, and after the wake the line resumed
       mid-frame with valid lanes outside any frame, a case with no defined outcome.
     - ``pwr_stop`` drops words at S0, the drain aborts each open channel before isolation, a
       flush follows each reset of the switched logic, and valid lanes outside a frame are a
       listed violation.
     - ``test=standby``: peak workload with standby requested in each of 16 consecutive
       cycles, then a wake with the line resuming mid-frame. Each SOF closed once, counters
       equal to frames started. ``test=violations``.
   * - DR-6
     - high
     - A reset of the ``clk`` domain alone. If it clears the applied configuration, later words
       are dropped as disabled while APB reads them enabled. If it does not, the copy starts
       from random scan-flop state. A ``rst_n`` pulse during a snapshot stalls, returns zeros or
       mixes old and new bits.
     - The copy resets with ``rst_n`` and is sent again whenever both domains are out of reset.
       An access whose target's reset is seen during it gets ``pslverr``. Each reset has a
       minimum length.
     - ``test=resets``: each reset alone at its minimum length, started in each clk cycle of an
       apply and of a snapshot, with traffic and reads in the first cycle after. Readback must
       equal the configuration in use.
   * - DR-7
     - medium
     - After an unexpected power-good fall the clamps close a few cycles later. If the rail
       drops at once, dead-rail outputs reach ``pb_`` and the counters in that window, a corrupt
       frame can leave marked good, and static timing cannot see it.
     - Power-good must fall at least 8 clk cycles before VDD_RX leaves its range, derived from
       the path from the fall to a closed clamp.
     - Four-state netlist simulation with the switched logic forced unknown 8 cycles after the
       fall, requiring ``pb_`` and the counters defined. A second run forced at the fall
       records the window. ``make fourstate-final`` (runs ``rail`` and ``rail_at_fall``) on
       the final netlists of release 1.0 (commit 6d323ba): defined at 8 cycles; forced at
       the fall, ``pb_`` carries unknowns at clk edges 1 to 4 and the counters turn unknown.
   * - DR-8
     - medium
     - ``presetn`` rises between two pclk edges and a write has its access phase while the
       fabric's synchronizer is still releasing. Depending on the fabric it completes with no
       effect, stalls or hangs.
     - While its synchronized reset is asserted the fabric answers every access phase at once
       with ``pready`` and ``pslverr``, from a register that resets to that state.
     - ``test=apb``: a write and a read in each of the first six pclk cycles after ``presetn``
       at minimum length, released at several phases against pclk. ``test=resets``.
   * - DR-9
     - high
     - With VDD over the strip and bands, VDD_RX and VSS share one bump row, about one VDD_RX
       bump per tile. A sheet model of the switched regions gives 1.7 to 6.5% drop against the
       block's share.
     - VDD_RX and VSS straps on M8 and M9 over the full block height, both rows feeding the
       switched regions in a checkerboard, straps denser than stock, and the split moved to
       0.6% tile and 1.8% block.
     - Block IR run on the floorplan with a source at each bump site and the tile's power from
       an early tile run (runs/), and grid trials on the routed block (``make grid-trial``).
       IR at both levels in sign-off: the tile meets 0.6% (0.30% VDD_RX); the block's third
       grid meets 1.8% on VDD_RX (1.65%) and VSS (1.62%) with VSS and VDD_RX bumps in a
       checkerboard (runs/guntur_crc_grid.rst).
   * - DR-10
     - medium
     - At two-track pin spacing the band gives about 273 pin slots per side after M6 straps,
       fewer than 385. A band tall enough for them pushes the switched region from 60% to 72 to
       83% after scan and repair.
     - Pins over 30 um with a free track on each side, M6 straps off the pin tracks, a 13 um
       band, and the switched region held near 57% and reported.
     - CI floorplan check (all 770 pass-through pins inside their spans, utilization of both
       regions). Global-route overflow over the band and the combine tree (runs/).
   * - DR-11
     - medium
     - Block sign-off charges each tile's whole power to VDD, about 85 mW against a real 13 mW,
       fed from at most 8 sites. That is 4 to 11% as counted and 0.6 to 1.7% in fact.
     - Confirm from the block's ``ir/VDD.current.csv``. VDD straps across the tile on M6 and
       full-height VDD straps on M8 and M9, and a bump split chosen with both loads as counted.
       A tool row with a per-rail check only if that cannot pass.
     - The block IR run of DR-9, on both rails. Block sign-off's ``ir/VDD.tcl`` gives each
       tile 0.01704 W on VDD, VDD_RX and VSS alike, which confirms the fault. The tile's own
       power report splits it into 3.10 mW on VDD and 13.95 mW on VDD_RX, and
       ``scripts/ir_block_rails.py`` (``make targets``) charges each rail with its own share.
       With bumps shared out by current, VDD has 6 of 30 sites and reads 4.48% as counted
       against 1.17% with its own current, so the VDD item stands as a tool row in
       signoff/pending with the per-rail analysis in its place (runs/guntur_crc_grid.rst).
   * - DR-12
     - medium
     - Over the tiles the block has only M7, north to south, so the north strip is the only
       east-west corridor. A star read-back puts about 331 wires through the cut beside the
       fabric against 364 M4 and M6 tracks in a 10 um strip.
     - Read data on an OR chain through the per-port slaves (34 wires a cut), and a strip
       height set from its wire count (110 wires, 15 um).
     - Block floorplan global route with the tile abstracts and an overflow report for the
       strip (runs/).
   * - SR-1
     - high
     - After an unplanned power-good loss with frames open, the wake sent its flush while the
       clamps were still closed. The aborts never reached ``pb_`` and the frames stayed open.
     - ISO_OFF releases isolation while ``pwr_srst`` still holds the outputs idle, FLUSH
       releases the reset so that the flush leaves through open clamps, and ``pwr_stop`` falls
       after the flush. Counters count an abort only where it closes a frame open at ``pb_``.
     - ``test=standby``: power-good lost with frames open on several channels, each closed once
       after the wake and counted once in ABORTED. ``test=resets``.
   * - SR-2
     - high
     - An unplanned power-good loss from ACTIVE left ``pwr_stop`` low, so line words entered the
       datapath during the wake's reset and flush.
     - Every path into WAIT_GOOD raises ``pwr_stop``, which resets high and is lowered only on
       entry to ACTIVE.
     - ``test=standby``: line traffic through the loss and the wake, with no line word forwarded
       before ACTIVE.
   * - SR-3
     - medium
     - One word cuts a frame carried from an earlier word (SOF in lane 0) and also a frame that
       started in it (a second SOF). Closing both needs two aborts, and ``pb_abort`` is one bit.
     - ``pb_abort`` applies only to the frame open before the word. A frame cut within its own
       word is closed by a forced end with ``frame_err`` at the lane before the new SOF.
     - ``test=violations``. Model tests.
   * - SR-4
     - medium
     - The abort of a channel disabled in frame had no defined cycle at ``pb_``, so neither the
       packet buffer nor the bench could know when it came or how it shared a cycle with line
       words.
     - Abort-only words take S4 slots without an accepted word, first for the dropped word's own
       channel, else for the lowest-numbered channel that needs one.
     - ``test=violations`` (channel disabled mid-frame with and without traffic on other
       channels, cycle checked against the model), ``test=standby`` (drain). Model tests.
   * - CR-1
     - medium
     - ``rst_n`` falls 6.5 ns after a snapshot's capture edge, while ``pready`` is still low. The
       acknowledge reaches the ``pclk`` side one edge before the reset does, so the access
       completes normally, where the interface promised ``pslverr`` and unchanged copies.
     - The interface gives both outcomes and when each can happen, and for CLEAR which events
       each loses.
     - ``test=resets clear=resets`` (``rst_n`` at 64 clk cycles started in each step of a CLEAR
       snapshot). Model tests.
   * - CR-2
     - medium
     - Release 1.0 ignored SNAPSHOT's write data, so a driver that writes 1 as a trigger now
       restarts the counters, and its differences of readings come out wrong.
     - None in the design: the bit is the specified change. The interface and the integration
       notes tell software to write 0 for a plain snapshot.
     - ``test=apb clear=traffic`` (CLEAR at 0 with the other bits set keeps the readings
       cumulative).
   * - CR-3
     - low
     - The interface said that the wake's flush counts in ABORTED, but after a standby entry that
       drained, every channel is closed and the flush counts nothing.
     - The interface says which aborts count after a drain and after a power-good loss.
     - ``test=standby clear=standby`` (CLEAR snapshot across standby and the wake). Model tests.
   * - CR-4
     - low
     - ``presetn`` cuts a CLEAR snapshot after its capture edge. The access ends with
       ``pslverr``, which by the APB rules has no effect, yet the counters have restarted. The
       row also gave a case (the request falling before the ``clk`` side sees it) that cannot
       happen at these clock rates.
     - The interface names this as the one ``pslverr`` with an effect and gives the window in
       which the request can still rise.
     - ``test=resets clear=resets`` (``presetn`` at 4 pclk cycles in each step of a CLEAR
       snapshot). Model tests.
   * - CR-5
     - low
     - "A reset loses what was counted since the last completed snapshot" is wrong for
       ``presetn`` alone, after which the counters keep counting.
     - The interface and the specification's Resets section say what each reset loses.
     - ``test=resets clear=resets``. Model tests.
   * - CR-6
     - low
     - The sum of CLEAR readings equals the events only modulo 2^32. At the peak workload a
       counter wraps after 2.15 s.
     - The interface states the modulus and the longest interval.
     - Model tests (random series of CLEAR snapshots across the wrap).
   * - CR-7
     - low
     - If the fabric's registered write data were reset by ``presetn`` while a SNAPSHOT write
       waits behind a cut handshake, the request could carry the reset value of CLEAR.
     - None needed: the registered write data has no reset and a counter block starts only
       while the fabric selects it. The specification now says so.
     - ``test=resets clear=resets`` (``presetn`` in each step, a SNAPSHOT after one ended with
       ``pslverr``).
   * - CR-8
     - low
     - The verification plan named no run for CLEAR, and its scoreboard checked differences of
       readings, which mean nothing after a restart.
     - CLEAR phases in the plan's run table. The scoreboard checks each reading against the
       events up to a capture edge inside the access and the sum of readings against its own
       totals.
     - ``test=apb clear=traffic``, ``test=resets clear=resets``, ``test=standby
       clear=standby``.
   * - CR-9
     - low
     - The scan chain table does not count the eight CLEAR flops.
     - The specification gives chain 7 with them (2,506 flops).
     - ``make scan-shift`` on the changed block.
   * - GR-1
     - medium
     - The plan gave the channel gates no reset term, while a reset clears the datapath. A
       channel with residue 0x1D0F in mid-frame keeps it through ``rst_n``, and after a wake
       the gates stay closed until each channel's first word, with power-up values inside.
     - None needed in the function: the residue, length and flags have no reset in release
       1.1 either, a reset sets every channel's flush flag, and the next word starts from the
       SOF value or is aborted, so the old contents are never read. The specification now
       says so.
     - The equivalence proof with each gate read as an enable (``make gate-equiv``).
       ``test=resets``, ``test=standby``, the four-state runs of the final netlists. In
       those runs the channels' residue, length and flags start at random known values, as
       in silicon: left unknown, a never-written residue came out of the synthesized frame
       check of the gated tile as an unknown ``pb_fcs_err``, although every 0 or 1 value
       gives 0 there.
   * - GR-2
     - medium
     - Gated registers in the tile arrive later than ungated ones (about 34 ps at SS for 50
       flops behind an ICGx1). Either the tile's insertion delay in its views moves and the
       block places the tile's port registers early, or the tile's tree builder pads the
       ungated branches, with buffers that toggle every cycle.
     - The tile's stock tree builder balances the gated groups, and the tile's views are
       written from the new layout, so the block's balance reads the new insertion delay.
       The specification says which.
     - Tile clock tree reports at SS and FF, the tile's views, the block's timing and flat
       timing on the edge-register and ``rx_`` paths.
   * - GR-3
     - low
     - A block tap feeds gated and ungated registers, which cannot share one arrival: with
       the gated ones on target the ``pb_`` capture registers are early, with the ungated ones
       the add-to-counter hold loses about 16 ps at FF.
     - The gates of each span hang on a tap of their own, balanced with the other taps, and
       the earlier gates of a tap are trimmed to its latest with delay buffers.
     - The block's balance report per tap and gate (flow log of the clock tree stage), hold at
       FF, flat timing.
   * - GR-4
     - low
     - The power table's upper figure for the channel gates (14 mW) exceeded what gating the
       channel registers can save at all (13.4 mW), and the block's figure held only without
       error frames and aborts.
     - The table gives 12 to 12.6 mW and states the workload's activity.
     - Sign-off power on the workload, by group (the power record of release 1.2).
   * - GR-5
     - low
     - CLEAR, a ``pclk`` register, now reaches 40 clock gate enables per port, whose latches
       are open in every low phase of ``clk``.
     - Safe because the restart term is 0 whenever CLEAR can change. The specification says
       so, and the bound between the clocks covers the enable pins.
     - The crossing check of sign-off, and the block's timing of the gate enables.
   * - GR-6
     - low
     - An ICGx1 that drives 50 flops directly gives about 174 ps of arrival and up to 320 ps
       of slew at SS, and the block's script built trees below its taps only.
     - The block's clock script builds a tree below each gate too.
     - The clock slew check of sign-off and the own clock slew measurement.
   * - SG-1
     - high
     - SETTLE (256) and OFF_MIN (1,024) stand for the regulator's soft-start and its time to
       drop power-good after the request, and cover only 204.8 ns and 819.2 ns at 0.8 ns. A
       regulator built to 256 ns and 1,024 ns can dip power-good after the wake has released
       isolation, or drop it after the wait has started.
     - The counts stay, since the interface and its testbench are cycle-exact in clk cycles.
       The specification's table of times outside the chip and the integration notes give
       the regulator's rules in ns for each grade (819.2 ns and 204.8 ns at 1.25 GHz).
     - ``test=standby`` runs at ``+period_ns=0.8``, whose regulator model keeps the rules in
       clk cycles; the integration notes.
   * - SG-2
     - medium
     - At the peak workload 2\ :sup:`32` good ends take 1.72 s at 1.25 GHz, so CLEAR
       snapshots 2.0 s apart lose 2\ :sup:`32` from the sum of the readings.
     - The interval is given as 2\ :sup:`31` clk cycles, 2.1 s at 1.0 GHz and 1.7 s at
       1.25 GHz.
     - The specification's table of times outside the chip, the integration notes.
   * - SG-3
     - medium
     - The tile's ``rx_`` budget of 0.41 ns reserved nothing for the block's 30 ps early
       clock at the tiles and the 24 ps derate on its insertion. With every budget used in
       full the path misses by about 54 ps. The ``pt_`` row gave 0.35 ns a tile and 70 ps of
       channel, where the tile's SDC leaves 0.32 ns and 130 ps.
     - The tile's ``rx_`` budget is 0.47 ns, 0.30 ns from pin to register. The ``pt_`` row is
       corrected and says what the 130 ps covers.
     - Flat timing of the grade, ``make flat-timing`` on the final netlists, and sign-off's
       port budgets at both levels.
   * - SG-4
     - medium
     - The tile's drop at the grade's power is 0.50%, not 0.39%, which leaves 0.10% of its
       0.6% share.
     - The figure is corrected. The tile's grid is judged by sign-off at the grade's power.
     - Sign-off's ``ir`` at the tile, ``make targets``.
   * - SG-5
     - medium
     - The S4 arithmetic gave 665 ps of data path and a need of 190 ps, where the 1.0 GHz slack
       gives 150 ps, and the copies alone would leave about +30 ps.
     - The plan states 150 ps and closes S4 in steps, each taken only where the placed report
       still misses (placement with the threshold swap first, then the select copies).
     - The placed and routed timing reports of the tile, and sign-off's setup at SS.
   * - SG-6
     - medium
     - The clk budgets for the scan ports would bind the shared ``scan_en`` and
       ``test_mode``, which reach all eight tiles over 320 um or more.
     - Those two are held at 0 by case analysis in ``func`` and ``standby``. The row names
       ``scan_in`` and ``scan_out`` only.
     - Sign-off's ``sdc`` and ``constrained`` checks in both modes.
   * - SG-7
     - medium
     - ``rst_n`` during OFF_REQ restarts the sequencer in WAIT_GOOD, and a regulator that
       still drops power-good within 1,024 cycles of the old request does so in ACTIVE, which
       sets PG_LOST against the rule that no reset alone sets it. The window opens 269 ns
       after the reset at 1.25 GHz, 328 ns at 1.0 GHz.
     - No change to the function, which the testbench holds cycle-exact. The interface states
       the outcome under Where requests meet.
     - The interface, section Where requests meet.
   * - SG-8
     - low
     - The ``rst_n`` minimum of 64 clk cycles is 51.2 ns at 1.25 GHz, not 64 ns and not twice
       the 30 ns that the pclk side needs.
     - The specification gives both grades' figures. 51.2 ns still covers 30 ns.
     - ``test=resets`` at ``+period_ns=0.8``.
   * - SG-9
     - low
     - The power-good path left out the pin's bound to the first synchronizer, up to one more
       cycle, so the clamps close within 6.1 cycles, not 5.1.
     - The path table counts it, and the lead of 8 cycles leaves one cycle for skew.
     - The four-state runs ``rail`` and ``rail_at_fall`` on the grade's final netlists.
   * - SG-10
     - low
     - The tile's ``pwr_`` row said 0.27 ns is left to the block's wire, where it is left to
       the tile.
     - Corrected. The budget later became 0.55 ns, 0.22 ns inside the tile, since the
       block's wire from the sequencer missed at global route.
     - Sign-off's port budgets at the tile.
   * - SG-11
     - low
     - PWR_STATUS.RX_ACTIVE can miss an ACTIVE state of one cycle, which a 10 ns pclk samples
       with a probability of 8% at 1.25 GHz.
     - No change. The interface says that the status bits show states that last at least two
       pclk cycles.
     - The interface, section Power registers.
   * - SG-12
     - low
     - The tile's insertion was given as 250 ps in the grade's section and 228 ps in Clock
       gating.
     - The grade's section gives the measured insertion of the grade's tree.
     - The tile's views, whose insertion delays the block's balance reads.
   * - SG-13
     - low
     - A counter's gate enable is the reset, the restart and an OR of the add bits, not one
       gate from registers.
     - Reworded. The path keeps about 430 ps at SS by estimate.
     - Sign-off's setup at the gates' enable pins at SS.
   * - SG-14
     - low
     - The first choice for the grid, wider M8 and M9 straps, contradicts the grid section,
       where both layers already fill their pitch.
     - The width for VDD_RX and VSS comes from VDD's straps, chosen by ``make grid-trial``,
       with VDD's drop reported.
     - ``make grid-trial`` and sign-off's ``ir`` at the block.

The cases that held in the review of the grade:

- ``presetn`` (4 pclk cycles), RESET_HOLD (16 against 5 edges), FLUSH (48 against 22) and DRAIN
  (48 against 23) count steps on their own clocks and need no change.
- The APB bound of 16 pclk cycles for a snapshot or CLEAR (about 10 used) and for the
  configuration apply after a reset (about 8).
- The CLEAR bit's stability (about 620 ps of margin at the counter gates), the configuration
  hold register (1.6 ns against 0.8 ns) and the counters' hold register (20 ns against 0.8 ns).
- The select copies in S4 load the same value on the ungated switched clock, so they agree
  from the first edge of RESET_HOLD, power off together in standby, and differ in scan only
  until the capture edge. Back-to-back words of one channel read the state written the cycle
  before.
- The channel gates' enables (about 130 ps against 546 ps), the switched region's root gate and
  the configuration copy gate at 0.8 ns.
- ``pt_in_`` and ``pt_out_`` at the block, and the edge registers to the first and last tiles.
- The APB tile budgets (1.97 ns inside the tile), the SLVT share and synchronizer settling
  (MTBF above 10\ :sup:`13` s for a resolution constant of 20 ps or less at SS).

====================
guntur-crc interface
====================

``guntur_crc`` meets the chip at five interfaces: line words from the eight delineators on its
south edge, packet-buffer words on its north edge, the egress block's pass-through bus across
its west and east edges, one APB slave and the regulator handshake. ``crc_tile`` has the same
interfaces for one port and takes the sequencer's controls from the block. Each port is
sampled or driven on the rising edge of ``clk`` unless the tables give another clock.

The behaviour behind the ports (CRC arithmetic, lane scan, abort rule, violations, resets,
sequencer) is defined in guntur-crc specification.


Block ports
===========

A per-port bus is eight times the tile's width, port p in bits [W·p + W-1 : W·p] for a tile
width W (``rx_data[63:0]`` is port 0). Lane l of a port's data is bits [8l+7 : 8l].

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 7 8 50

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - north
     -
     - core clock, 1.0 ns (10 ns in shift)
   * - ``pclk``
     - in
     - 1
     - north
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - north
     - async
     - reset of the ``clk`` domain, active low
   * - ``presetn``
     - in
     - 1
     - north
     - async
     - reset of the ``pclk`` domain, active low
   * - ``rx_valid``
     - in
     - 8
     - south
     - clk
     - a word is present on the port
   * - ``rx_data``
     - in
     - 512
     - south
     - clk
     - 8 lanes per port, lane 0 the first byte on the line
   * - ``rx_lane_valid``
     - in
     - 64
     - south
     - clk
     - byte valid per lane
   * - ``rx_sof``, ``rx_eof``
     - in
     - 64 each
     - south
     - clk
     - start and end of frame per lane
   * - ``rx_chan``
     - in
     - 32
     - south
     - clk
     - channel 0 to 15, 4 bits per port
   * - ``pb_valid``
     - out
     - 8
     - north
     - clk
     - a word or an abort-only word is present
   * - ``pb_data``
     - out
     - 512
     - north
     - clk
     - the word's data as received
   * - ``pb_lane_valid``
     - out
     - 64
     - north
     - clk
     - lanes that are valid and inside a frame
   * - ``pb_sof``, ``pb_eof``
     - out
     - 64 each
     - north
     - clk
     - start of frame, and real or forced end of frame
   * - ``pb_chan``
     - out
     - 32
     - north
     - clk
     - the word's channel
   * - ``pb_fcs_err``, ``pb_len_err``, ``pb_frame_err``
     - out
     - 64 each
     - north
     - clk
     - status, only on lanes where ``pb_eof`` is 1
   * - ``pb_abort``
     - out
     - 8
     - north
     - clk
     - discard the frame open on ``pb_chan`` before this word
   * - ``pt_in_valid``, ``pt_in_data``
     - in
     - 1, 384
     - west
     - clk
     - pass-through bus
   * - ``pt_out_valid``, ``pt_out_data``
     - out
     - 1, 384
     - east
     - clk
     - pass-through bus, 10 cycles later
   * - ``paddr``
     - in
     - 16
     - north
     - pclk
     - byte address, bits [1:0] ignored
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - north
     - pclk
     - APB control
   * - ``pwdata``
     - in
     - 32
     - north
     - pclk
     - write data
   * - ``prdata``
     - out
     - 32
     - north
     - pclk
     - read data, from a register
   * - ``pready``, ``pslverr``
     - out
     - 1
     - north
     - pclk
     - APB response, from registers
   * - ``pwr_rx_off_req``
     - out
     - 1
     - north
     - clk
     - request to the regulator to drop VDD_RX, from a register
   * - ``pwr_rx_good``
     - in
     - 1
     - north
     - async
     - VDD_RX is within its operating range
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - north
     - clk
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - north
     - clk
     - scan chains. The RTL ties ``scan_out`` to 0 and the flow stitches the chains.


Tile ports
==========

.. list-table::
   :header-rows: 1
   :widths: 28 6 7 7 8 44

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``clk``, ``pclk``, ``rst_n``, ``presetn``
     - in
     - 1
     - north
     -
     - as at the block, with the tile's own synchronizers
   * - ``rx_valid``, ``rx_data``, ``rx_lane_valid``, ``rx_sof``, ``rx_eof``, ``rx_chan``
     - in
     - 1, 64, 8, 8, 8, 4
     - south
     - clk
     - line word
   * - ``pb_valid``, ``pb_data``, ``pb_lane_valid``, ``pb_sof``, ``pb_eof``, ``pb_chan``
     - out
     - 1, 64, 8, 8, 8, 4
     - north
     - clk
     - packet-buffer word, through the clamps
   * - ``pb_fcs_err``, ``pb_len_err``, ``pb_frame_err``
     - out
     - 8 each
     - north
     - clk
     - status on end lanes, through the clamps
   * - ``pb_abort``
     - out
     - 1
     - north
     - clk
     - abort, through the clamps
   * - ``pt_in_valid``, ``pt_in_data``
     - in
     - 1, 384
     - west
     - clk
     - pass-through bus
   * - ``pt_out_valid``, ``pt_out_data``
     - out
     - 1, 384
     - east
     - clk
     - pass-through bus, one cycle later
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - north
     - pclk
     - APB control from the fabric. ``psel`` is the tile's own select.
   * - ``paddr``
     - in
     - 12
     - north
     - pclk
     - byte offset in the tile's 4 KiB window, bits [1:0] ignored
   * - ``pwdata``
     - in
     - 32
     - north
     - pclk
     - write data
   * - ``prdata``
     - out
     - 32
     - north
     - pclk
     - read data, 0 unless ``psel`` is 1
   * - ``pready``
     - out
     - 1
     - north
     - pclk
     - always 1
   * - ``pslverr``
     - out
     - 1
     - north
     - pclk
     - error response
   * - ``pwr_stop``, ``pwr_iso``, ``pwr_clk_en``, ``pwr_srst``
     - in
     - 1
     - north
     - clk
     - sequencer controls, registered once in always-on flops
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - north
     - clk
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - north
     - clk
     - chains 0 and 1 VDD_RX on ``clk``, 2 VDD on ``clk``, 3 VDD on ``pclk``. The RTL ties
       ``scan_out`` to 0.

``pwr_stop``, ``pwr_iso`` and ``pwr_clk_en`` act one cycle after they change at the pins.
``pwr_srst`` passes one more register in each switched unit, so after it falls the flush's
first abort-only word is on ``pb_`` at the fifth clk edge after the first edge that samples it
at 0. With ``pwr_iso`` at 1 every ``pb_`` output is 0. With ``pwr_clk_en`` at 0 the switched
region's clock is stopped, and with ``pwr_srst`` at 1 the switched region is held in
synchronous reset.
``pwr_stop`` at 1 drops all line words at S0.


Line and packet-buffer words
============================

A line word is sampled at every rising clk edge where ``rx_valid`` is 1. The other ``rx_``
inputs are ignored when it is 0. There is no backpressure.

Each accepted word appears once on ``pb_``, with the latency given in guntur-crc
specification, section Pipeline, and ``pb_valid`` at 1, even if none of its lanes lies inside a
frame. ``pb_chan`` and ``pb_data`` are the word's own. ``pb_lane_valid``, ``pb_sof``,
``pb_eof``, the status bits and ``pb_abort`` follow the lane scan and the abort rule of the
specification. Status bits are 0 on lanes where ``pb_eof`` is 0.

An abort-only word has ``pb_valid`` 1, ``pb_abort`` 1 and ``pb_chan`` set, and all lane flags
and status bits 0. Its ``pb_data`` carries no meaning. Once reset has acted, every ``pb_``
output other than ``pb_data`` and ``pb_chan`` is 0 when ``pb_valid`` is 0. The exception is the
first three cycles of a reset of the switched logic (``rst_n`` or ``pwr_srst``), in which
``pb_valid`` is already 0 while the other outputs can still show the words that were in S4 to
S6 when the reset took effect.


Pass-through bus
================

``pt_out_valid`` is ``pt_in_valid`` delayed by exactly 10 clk cycles, through the west edge
register, one register per tile and the east edge register. ``pt_out_data`` equals
``pt_in_data`` of the same word whenever ``pt_out_valid`` is 1, and carries no meaning
otherwise. The bus is always on and ignores standby and the sequencer. ``rst_n`` clears the valid
bits, so words in flight during a reset are dropped whole.


APB
===

Block slave
-----------

The block has one APB slave (no ``pprot`` or ``pstrb``). Registers are 32 bits wide. Unused bits
read 0 and ignore writes.

- The fabric registers each access phase, passes it to its target and answers in a later cycle
  from registers, so each access has at least one wait state. Each access completes within
  16 pclk cycles of its first access-phase cycle.
- A write to a tile or power register takes effect at the pclk edge before the one that
  completes it (``pready`` sampled at 1).
- ``prdata`` is valid in the cycle where ``pready`` is 1 in a read, and 0 otherwise, also in a
  read answered with ``pslverr``.
- While the fabric's synchronized ``presetn`` is asserted it answers every access phase at once
  with ``pready`` and ``pslverr`` at 1, from a register that resets to that state. The access
  has no effect.

An access is answered with ``pslverr`` and has no effect when:

- its address is outside the map, or its offset is not defined in its window
- it writes a read-only register (CFG_STATUS, GOOD to ABORTED, PWR_STATUS)
- its target is in reset, or its target's reset is seen at any time during the access (a tile
  whose synchronized ``presetn`` is asserted, or a SNAPSHOT write while the ``clk`` domain is in
  reset)

Tile slave
----------

The tile's slave is driven by the fabric. An access phase is ``psel`` and ``penable`` at 1.
``pready`` is always 1, so each access completes in its first access-phase cycle, and a write
takes effect at the end of that cycle. ``pslverr`` is 1 in the access phase for an undefined
offset, for a write to CFG_STATUS, or while the tile's synchronized ``presetn`` is asserted.


Address map
-----------

======================  ==============================================
``paddr[15:0]``         Target
======================  ==============================================
0x0000 + n·0x1000       tile n registers (n = 0 to 7), offset ``paddr[11:0]``
0x8000 + n·0x100        counters of port n (n = 0 to 7)
0x8800                  power registers
anything else           ``pslverr``
======================  ==============================================

Tile registers
--------------

======  ===========  ======  ======  =======================================================
Offset  Name         Access  Reset   Bits
======  ===========  ======  ======  =======================================================
0x00    CHAN_ENABLE  RW      0x0000  [15:0] 1 enables channel i
0x04    CHAN_FCS32   RW      0xFFFF  [15:0] 1 selects FCS-32 for channel i, 0 FCS-16
0x08    LEN_MIN      RW      0x0004  [15:0] shortest good frame in bytes, FCS included
0x0C    LEN_MAX      RW      0x2580  [15:0] longest good frame in bytes, FCS included
0x10    CFG_STATUS   RO      0x0     bit 0 APPLY_BUSY, bit 1 APPLIED
======  ===========  ======  ======  =======================================================

The datapath uses an applied copy of the four configuration registers, held on VDD in the
``clk`` domain. Every write to a configuration register marks the configuration dirty. When the
configuration is dirty or the copy is not valid, and the handshake is idle, the tile loads all
four registers into a hold register and sends it to the ``clk`` side, which captures it into the
copy at one clk edge, all fields at once. When the handshake is idle at a write, the load is at
the pclk edge after the one where the write takes effect, so at the block the load is at the
edge that completes the write. The capture is at the third clk edge after the load, or at the
fourth when the request's synchronizer resolves late. APPLY_BUSY is 1 while the handshake is
not idle.
APPLIED is 1 when the configuration is not dirty, the handshake is idle and the copy is valid,
which means the copy equals the registers. After a write that no other write follows,
APPLY_BUSY reads 0 and APPLIED reads 1 within 16 pclk cycles of the write.

Counter registers
-----------------

======  =========  ======  ===================================================================
Offset  Name       Access  Meaning
======  =========  ======  ===================================================================
0x00    SNAPSHOT   WO      a write takes a snapshot of all five counters. Bit 0 CLEAR: 1 also
                           restarts them at the capture edge. Other bits are ignored. Reads 0.
0x04    GOOD       RO      frames ended with no error
0x08    FCS_ERR    RO      frames ended with ``fcs_err`` only
0x0C    LEN_ERR    RO      frames ended with ``len_err`` and without ``frame_err``
0x10    FRAME_ERR  RO      frames ended with ``frame_err``
0x14    ABORTED    RO      aborts that closed an open frame
======  =========  ======  ===================================================================

The counters run on ``clk`` in the always-on logic and count the tile's ``pb_`` outputs after
the clamps, in every cycle where ``pb_valid`` is 1. They are 32 bits wide and wrap.

- Each end lane is counted once, in FRAME_ERR if ``frame_err`` is set, else in LEN_ERR if
  ``len_err`` is set, else in FCS_ERR if ``fcs_err`` is set, else in GOOD.
- The counter block keeps its own view of which channels have a forwarded SOF not yet closed.
  ``pb_abort`` is applied first and counts in ABORTED only if that view shows the channel open.
  The lanes then follow in order, an SOF opening and an end closing. A post-reset flush
  therefore counts only where it closes a frame that was open at ``pb_``.
- One word can add up to eight ends and one abort.

The readable counters are snapshot copies on ``pclk``. A SNAPSHOT write holds ``pready`` low
while a handshake copies all five counters at one clk edge into a hold register and then into
the copies. It completes within 16 pclk cycles. Reads of the copies never stall.

With CLEAR at 1 the snapshot is taken in the same way, and at the same clk edge (the capture
edge) each of the five counters restarts from the events that it adds at that edge. Events of
words counted before the capture edge are in the copy, and those counted at the capture edge or
later are in the restarted counters, so over a series of CLEAR snapshots the sum of the readings
of each counter equals the events counted, modulo 2^32, with none lost or counted twice. A
reading is exact while the port's CLEAR snapshots are at most 2\ :sup:`31` clk cycles apart
(2.1 s at 1.0 GHz, 1.7 s at 1.25 GHz), since the peak workload adds two ends per cycle. The sum holds over any interval without a reset. ``rst_n``
loses what the counters held, and ``presetn`` loses the copies and, when it cuts a CLEAR
snapshot, the events before that snapshot's capture edge (Where requests meet). The open-frame
view is not restarted, so an abort that closes a frame opened before the capture edge counts in
ABORTED after it.

With CLEAR at 0 a snapshot leaves the counters running, as in release 1.0. Release 1.0 ignores
the write data, so software written for it must write 0 to SNAPSHOT to keep its readings
cumulative on this release.

Power registers
---------------

======  ==========  ======  =====  =========================================================
Offset  Name        Access  Reset  Bits
======  ==========  ======  =====  =========================================================
0x00    PWR_CTRL    RW      0x0    bit 0 STANDBY: 1 requests standby, 0 requests the rail on
0x04    PWR_STATUS  RO             bit 0 RX_ACTIVE (sequencer in ACTIVE), bit 1 RX_OFF
                                   (sequencer in OFF), bit 2 RX_GOOD (``pwr_rx_good``
                                   synchronized)
0x08    PWR_EVENT   RW1C    0x0    bit 0 PG_LOST: power-good fell in a state from CLK_ON to
                                   RESET. Writing 1 clears it. It is set within 4 pclk
                                   cycles of the sequencer's move to WAIT_GOOD.
======  ==========  ======  =====  =========================================================

PWR_STATUS bits pass two-flop synchronizers and lag the sequencer by up to 3 pclk cycles. They
show a state that lasts at least two pclk cycles. A shorter one, such as an ACTIVE of one cycle
when STANDBY was set during the wake, can be missed.


Regulator handshake
===================

``pwr_rx_off_req`` is 1 in the sequencer states OFF_REQ and OFF. ``pwr_rx_good`` is asynchronous
and passes a two-flop synchronizer. What the regulator must guarantee is stated in guntur-crc
integration notes.


Test mode
=========

With ``test_mode`` at 1 the reset pins act without their synchronizers, and the sequencer's
outputs to the tiles are held at their ACTIVE values whatever its state, so VDD_RX must be on.
With ``scan_en`` at 0 the block then works as in ACTIVE. After ``presetn`` the registers answer as
after any ``presetn``. After ``rst_n`` line words are dropped only until the switched logic leaves
reset and the configuration is applied again, and the flush follows at once. PWR_STATUS and
``pwr_rx_off_req`` still follow the sequencer's own state.


Ports after a reset
===================

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Ports
     - First transfer accepted
   * - ``rx_``
     - Outside test mode, line words are dropped from ``rst_n`` falling until the sequencer has
       passed WAIT_GOOD, CLK_ON, ISO_OFF and FLUSH and reached ACTIVE, and the tile has
       registered ``pwr_stop`` at 0. During FLUSH ``pb_`` shows sixteen abort-only words per
       port, which the counters do not count after ``rst_n``.
   * - ``pt_in_``
     - Words sampled within 4 clk edges after ``rst_n`` rises may be dropped. From the fifth edge
       on all words pass.
   * - APB
     - An access phase that begins 4 or more pclk edges after ``presetn`` rises is served.
       Earlier ones may be answered at once with ``pslverr`` and have no effect.
   * - SNAPSHOT write
     - One whose setup phase (``psel`` rising) begins 5 or more pclk cycles after ``rst_n``
       rises completes normally. Earlier ones may end with ``pslverr`` and leave the copies
       unchanged. Either way CLEAR acts as Where requests meet gives for ``rst_n`` during a
       CLEAR snapshot.
   * - other APB registers during ``rst_n``
     - Served. Tile and PWR_CTRL writes take effect in the ``clk`` domain once it leaves reset.

Outside test mode a pulse on ``rst_n`` shorter than its minimum length still resets the ``clk``
domain, because the synchronizers hold their outputs low for at least two clk edges, and the
configuration is sent again after it. Only the ``pclk`` side can miss such a pulse, so a snapshot
in progress may then complete normally. Each counter may keep or lose the events counted at
``pb_`` from the fall of such a pulse to 4 clk edges after its rise.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Another APB access against a snapshot in progress
     - Cannot happen. The SNAPSHOT write holds ``pready`` low, so the master starts nothing
       until it completes.
   * - A SNAPSHOT write while one is in progress
     - Cannot happen, for the same reason. A SNAPSHOT write that follows one ended with
       ``pslverr`` holds ``pready`` low until the handshake is idle, then takes a new snapshot
       with its own CLEAR bit. The handshake that is still running keeps the CLEAR bit of the
       write that started it.
   * - Counter events against a snapshot
     - The order is free. The copy is taken at one clk edge between the access phase and
       ``pready``. Events of words before that edge are in the copy and later ones are not, and
       the five values always come from the same edge.
   * - Configuration apply against traffic on that channel
     - The copy changes at one clk edge X, all fields at once, timed as in Tile registers and
       always before APPLIED reads 1. A word sampled from ``rx_`` at X or later is accepted or
       dropped with the new enables and starts its frames with the new FCS type. A slot sampled
       at X-3 or later judges its need for an abort-only word with the new enables. A dropped
       word's own channel in frame is aborted in its slot whatever the enables. An end sampled
       at X-4 or later is checked against the new length limits. A frame keeps the FCS type of
       the word that holds its SOF. A channel disabled in frame gets an abort-only word while it
       stays disabled, or in the slot of one of its own dropped words, and a word of that
       channel accepted before the change that is still in S1 to S3 when the abort passes S4
       finds the channel out of frame.
   * - A configuration write during an apply
     - The apply in progress carries the values loaded at its start. A write in the cycle of
       the load is not among them. The write marks the configuration dirty, a second apply
       follows, and APPLIED reads 0 until it ends.
   * - ``rst_n`` during a configuration apply
     - The copy resets to all channels disabled and APPLIED reads 0. The configuration is sent
       again, and within 16 pclk cycles after the later of the two resets ends the copy equals
       the registers and APPLIED reads 1.
   * - ``presetn`` during a configuration apply
     - The registers return to their reset values. The ``clk`` side may still capture the apply
       in flight, since its hold register is not reset. The reset values are then sent, and
       within 16 pclk cycles after ``presetn`` ends the copy holds them.
   * - Counter events against a CLEAR snapshot
     - Events counted at the capture edge, up to eight ends and one abort of one word, go to
       the restarted counters and not to the copy. Events counted at the edge before are in the
       copy.
   * - A SNAPSHOT write after a CLEAR snapshot
     - The first access phase cycle after ``pready`` of the CLEAR snapshot is served normally.
       A read there returns the new copy, and a second SNAPSHOT write starts a new handshake,
       which takes its own CLEAR bit.
   * - ``rst_n`` during a snapshot
     - If the ``pclk`` side sees the ``clk`` domain in reset before the acknowledge, the access
       ends with ``pslverr`` and the copies are unchanged. If the acknowledge comes first, the
       access completes normally with the values of its capture edge. Either can happen when
       ``rst_n`` falls after the capture edge and before ``pready``. A reset that falls before
       the capture edge always gives ``pslverr``.
   * - ``rst_n`` during a CLEAR snapshot
     - The outcome at APB is as for any snapshot. The counters restart from 0 with the ``clk``
       domain. After a normal completion the events from the capture edge to the reset are
       lost, and after ``pslverr`` those since the last completed snapshot. If the request is
       still high when the ``clk`` domain leaves reset, the ``clk`` side takes a capture at its
       first edge out of reset, when the counters still read 0 and nothing has been counted, so
       no event after the reset is lost. The next SNAPSHOT write waits for the handshake to end
       and is then normal.
   * - ``presetn`` during a snapshot
     - The access is abandoned and the copies read 0. The ``clk`` side returns to idle and the
       next snapshot is normal. Since the counter block enters reset up to 4 pclk edges after
       the pin falls, a ``presetn`` that falls within 4 pclk cycles of ``pready`` can let the
       access complete normally before the copies are cleared.
   * - ``presetn`` during a CLEAR snapshot
     - The access is abandoned and the copies read 0. This is the one case in which an access
       answered with ``pslverr`` has an effect: once the request has risen, the ``clk`` side
       always takes its capture edge, within 3 clk edges of seeing it, and restarts the
       counters, so what was counted before that edge is lost with the copies. Events from the
       capture edge on are in the counters. The request rises at the pclk edge after the
       counter block accepts the write, and it cannot rise once the counter block's ``pclk``
       logic is in reset, which is within 4 pclk edges of ``presetn`` falling. If it had not
       risen by then, the counters run on and nothing is lost. The next snapshot is normal.
   * - A CLEAR snapshot against standby and the wake
     - No interaction. The counters and the handshake are always on and run through standby.
       Each abort-only word of standby entry counts once in ABORTED where the counters' view
       shows its channel open, in the interval of the next capture edge. After a standby entry
       that drained, the wake's flush finds every channel closed and counts nothing. After
       power-good is lost from CLK_ON to RESET, the flush counts once for each channel that was
       left open.
   * - A reset against STANDBY
     - After ``rst_n`` the sequencer restarts in WAIT_GOOD and acts on STANDBY once it reaches
       ACTIVE. ``presetn`` sets STANDBY to 0, a rail-on request that the sequencer acts on in
       OFF.
   * - A reset against PG_LOST
     - Neither reset alone sets PG_LOST. ``presetn`` clears it and ``rst_n`` leaves it. A
       ``rst_n`` in OFF_REQ or OFF drops the request and starts a wake, and a regulator that
       still drops power-good for the old request once the wake has reached CLK_ON sets
       PG_LOST as for any other loss.
   * - PG_LOST set and cleared in the same pclk cycle
     - Setting wins and the bit reads 1.
   * - Standby against frames in flight
     - Words accepted before ``pwr_stop`` reaches the tile finish with normal status, unless an
       abort-only word closes their channel while they are still in S1 to S3. Such a word finds
       the channel out of frame, so its lanes are dropped and its end is stray. Later words are
       dropped. Each channel still in frame gets an abort-only word before the clamps close.
   * - Abort-only words against line words for S4 slots
     - An accepted word always has its slot. An abort-only word takes a slot without one. The
       slot goes to the dropped word's own channel if that channel is in frame or
       flush-pending, and otherwise to the lowest-numbered channel that needs one. One abort
       per slot. The need is judged with the registered ``pwr_stop`` and the applied enables as
       they are when the slot reaches S4.
   * - A write to PWR_CTRL during a sequence
     - The register takes the value at once. The sequencer reads STANDBY only in ACTIVE and
       OFF, so a wake or a standby entry in progress completes first. A value written and
       withdrawn before the sequencer reaches ACTIVE or OFF has no effect.
   * - Power-good falls during a sequence
     - From CLK_ON to RESET the sequencer goes at once to WAIT_GOOD and sets PG_LOST. In
       OFF_REQ, OFF and WAIT_GOOD the fall is expected and sets nothing.
   * - Pass-through against standby or a reset of the switched logic
     - No interaction. The bus keeps its 10 cycles.

========================
guntur-crc specification
========================

guntur-crc checks the frame check sequence (FCS) of packet-over-SONET frames for the eight
receive ports of the framer, at 1.0 GHz in ASAP7. Each port's delineator hands us one 64-bit
word per cycle, with per-lane byte valids, start- and end-of-frame flags and a 4-bit channel
number. A port carries one OC-768, four OC-192 or sixteen OC-48 channels, time-interleaved, and
each channel is set for FCS-16 or FCS-32. We forward the words with per-frame status to the
packet buffer, count frames and errors per port, and pass the egress block's 384-bit bus
through from west to east.

The checker of one port is the tile ``crc_tile``, hardened once and placed eight times in a row.
The block ``guntur_crc`` adds the edge registers of the pass-through bus, the per-port counters,
the APB fabric and the power sequencer. Each tile's datapath runs on VDD_RX, which the board's
regulator drops in standby. Configuration, counters, clamps and the pass-through stay on VDD.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Placed
     - Cells
     - Signal layers
   * - tile
     - ``crc_tile``
     - 8 times, ``u_tile0`` (west) to ``u_tile7`` (east)
     - planned 26,000, set from the first synthesis (runs/synth_counts.csv)
     - M1 to M6
   * - block
     - ``guntur_crc``
     - once
     - 24,300 of its own after synthesis, against the first estimate of 13,000
     - M1 to M7, power on M8 and M9

The block is about twice its first estimate because its registers were underestimated. Each
port keeps five 32-bit counters three times (3,840 flops in all): the counter, a ``clk``-side
hold register that the snapshot handshake loads at one clk edge, and a ``pclk``-side copy that
APB reads. The two 385-bit edge registers and the fabric add the rest. We keep the measured size
rather than the estimate.

The ``pclk`` copy is what the snapshot rules need (guntur-crc interface, sections Counter
registers and Where requests meet). A snapshot that ends with
``pslverr`` because ``rst_n`` cut it must leave the readable values unchanged, although the hold
register may already have been loaded at the acknowledge. ``presetn`` must clear the readable
values, and the hold register has no reset so that a ``presetn`` cannot disturb a copy the
``clk`` side may still be taking. Reading the hold register directly would also put 160 ``clk``
flops per port behind the read mux with no handshake, while the copy keeps every read path in
``pclk``.

CLEAR (SNAPSHOT bit 0) came after release 1.0, as a change to the routed block. Each port has
one more ``pclk`` flop, which follows the fabric's registered write data bit 0 while the
snapshot request is low and holds it while the request is high. The ``clk`` side reads it only
at the capture edge, by which time it has been stable for the two synchronizer stages of the
request. The fabric's registered write data has no reset and changes only when the fabric
accepts an access, and a counter block starts a snapshot only while the fabric selects it, so
the bit that the request holds is always the SNAPSHOT write's own. The CLEAR flop has no reset,
like the hold register. At the capture edge the counters load their add registers instead of
the sum, which costs one gate level on the low four bits and an enable on the reset term of the
others.

Ports and registers are specified in guntur-crc interface. Chip-level requirements (regulator,
bumps, views) are in guntur-crc integration notes.


CRC arithmetic
==============

Bytes enter least significant bit first, as in HDLC, so both FCS types use the reflected form.
The register shifts right, and for each data bit ``d`` we compute ``fb = r[0] xor d``, shift
``r`` right by one and, if ``fb`` is 1, xor the reflected polynomial into ``r``. There is no
final complement. A frame is good when the register after all its bytes, FCS included, equals
the good-frame residue.

======  ===========================  ===========  ============  =====================
FCS     Polynomial                   Reflected    Preset I      Good-frame residue
======  ===========================  ===========  ============  =====================
FCS-16  x^16 + x^12 + x^5 + 1        0x8408       0xFFFF        0xF0B8
FCS-32  0x04C11DB7                   0xEDB88320   0xFFFFFFFF    0xDEBB20E3
======  ===========================  ===========  ============  =====================

The register update is linear over GF(2), and we use three quantities:

- A(n) is the matrix that advances a register over n zero bytes. A(n) is invertible because
  both polynomials have a constant term, so A(-n) exists.
- P(b) is the register after byte b from state 0 (the lane partial).
- Q over bytes i..e is the xor over k of A(e-k)·P(b_k). A register R followed by those bytes
  becomes A(e-i+1)·R xor Q.

Within a word the lanes are numbered 0 to 7, lane 0 being the first byte on the line. For each
lane e the combine tree gives Q(e), the partial of the bytes from the last SOF at or before e
(or from lane 0 if there is none) up to e.

A frame that starts in lane s is given the carried residue A(-s)·I, where I is the preset of its
polynomial. Each frame then looks as if it had been carried in from before lane 0, and no
stage needs a variable shift. For a channel with carried residue R:

- an end in lane e is checked by comparing A(e+1)·R xor Q(e) with the residue. For a frame that
  started at lane s of the same word this is A(e+1-s)·I xor Q(e), a constant indexed by s and e.
  This covers the second frame end of a word, which always belongs to a frame started in that
  word.
- a frame that is still open after lane 7 writes back A(8)·R xor Q(7), with R the stored
  residue or, if the open frame started in this word, A(-s)·I.

The combine tree is a segmented prefix over the eight lanes. With a segment width of one byte it
has three levels using A(1), A(2) and A(4), and a node does not combine across an SOF. The width
is the parameter ``SEGMENT_BYTES`` (1, 2 or 4, default 1). At two or four bytes a leaf covers
that many lanes. It is masked per lane at an SOF and gives an in-segment prefix for each lane
of its segment, and the tree above it works on whole segments with A(W), A(2W) and so on. A lane
with no SOF between its segment start and itself adds A(k)·(prefix at the end of the previous
segment), with k the number of lanes from the segment start up to and including the lane. All three widths give
identical Q(e) for all lanes and all patterns of SOF flags, so they give identical per-lane
status. The width is chosen at the first synthesis to come nearest the planned tile size and is
not changed after RTL freeze.

Lengths count every lane inside the frame, invalid lanes and the FCS included, and saturate at
65535.


Pipeline
========

A word sampled from the ``rx_`` pins at clk edge n is captured by S0 at that edge. Its result is
on the ``pb_`` pins from edge n+6 and is sampled by the packet buffer at edge n+7, so the
latency is 7 cycles against the limit of 9. The block adds no register on these paths.

=====  ======================  ==============================================================
Stage  Unit                    Work, registered at the end of the stage
=====  ======================  ==============================================================
S0     ``crc_rx_input``        word, lane valids, SOF and EOF flags, channel. The word is
                               accepted or dropped in this cycle.
S1     ``crc_lane_partial``    P(b) of each lane for both polynomials, accept flag or dropped
                               marker
S2     ``crc_combine_tree``    lower levels of the segmented prefix
S3     ``crc_combine_tree``    Q(e) for all lanes
S4     ``crc_channel_state``   reads the channel's residue, length and flags, advances them by
                               one word and writes them back in the same cycle. Takes the
                               abort-only slots. Registers the read state and Q(e) for S5.
S5     ``crc_frame_check``     A(e+1)·R xor Q(e) against the residue at each end lane, length
                               against LEN_MIN and LEN_MAX, framing errors
S6     ``crc_rx_output``       output register, with the data delayed from S0 to align with its
                               status
=====  ======================  ==============================================================

Each tile holds sixteen channel states in flops in the switched region: residue (32 bits, 16
used for FCS-16), length (16 bits), in-frame, error flag, FCS-32 flag and flush-pending.

The S4 update is a one-cycle loop: a 16-to-1 select of the channel (4 mux levels), A(8) (each
output bit an xor of at most 32 inputs, 5 levels of XOR2), the xor with Q(7), the select of the
SOF constant and the write enable. That is about 14 gate levels plus clock-to-output and setup,
against about 25 levels that fit in 1.0 ns at 35 ps a gate. Back-to-back words of one channel
(OC-768) need no bypass, because nothing reads the state between its read and its write. S5
works on the registered copy of the state read in S4, and its end-lane select is 8 fixed
matrices per lane followed by a 32-bit compare. These two paths are where we expect the tile's
worst slack, and SLVT is kept to them because at most 28% of cells may be SLVT.


Input contract
==============

The delineator promises the following:

- at most one word per cycle, marked by ``rx_valid``, with no backpressure
- frames of at least 4 bytes, so a word holds at most two frame ends
- bytes of a frame in lane order, and all lanes inside a frame valid
- each frame opened by one SOF and closed by one EOF on its channel
- words only for channels that are enabled

Flags are taken as given, whatever the lane valid says. Bytes on invalid lanes inside a frame
enter the FCS as they appear on ``rx_data``. A word is accepted when ``rx_valid`` is 1, the
tile's registered ``pwr_stop`` is 0, the switched logic is out of reset and the word's channel is
enabled in the applied configuration, all as they stand in the cycle the word spends in S0. A
word that is dropped with ``rx_valid`` at 1 still takes its channel to S4 as a dropped marker.

For an accepted word the tile scans the lanes in order, starting with ``open`` set to the
channel's in-frame flag:

- lane l is inside a frame when ``open`` is 1 or ``rx_sof[l]`` is 1
- an SOF in lane l while ``open`` is 1 cuts the open frame (see the table below)
- an EOF in a lane inside a frame ends that frame, and ``open`` is 0 after the lane
- ``pb_lane_valid[l]`` is ``rx_lane_valid[l]`` on a lane inside a frame and 0 elsewhere,
  ``pb_sof`` is ``rx_sof``, ``pb_eof`` marks real and forced ends, and ``pb_data`` is
  ``rx_data`` as received

Status is given at each end lane e. ``fcs_err`` is set when the end-lane check of section CRC
arithmetic fails. ``len_err`` is set when the length is below LEN_MIN or above LEN_MAX, using the limits
applied when S5 checks the end. ``frame_err`` is set when an invalid lane lay between the
frame's start and e, in this word or an earlier one, or when the end is forced. The polynomial of
a frame is the channel's FCS type in the applied configuration at the frame's SOF.

Each violation has a defined outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Violation
     - Outcome
   * - Invalid lane inside a frame
     - The byte enters the FCS, ``pb_lane_valid`` is 0 for the lane, and the frame ends with
       ``frame_err``.
   * - Valid lanes outside any frame (also a line that resumes mid-frame after a wake)
     - The lanes are dropped (``pb_lane_valid`` 0). No status, nothing counted.
   * - SOF in lane l on a channel already in a frame carried from an earlier word
     - The word carries ``pb_abort`` = 1, which closes the carried frame. The new frame starts
       at l.
   * - SOF in lane l while a frame that started at lane s < l of the same word is open
     - Forced end at lane l-1 (``pb_eof[l-1]`` with ``frame_err``, FCS and length computed as
       for any end). The new frame starts at l.
   * - EOF on a lane outside any frame
     - Ignored. Not forwarded, not counted.
   * - Word on a disabled channel
     - Dropped. An open frame on that channel is closed by an abort-only word.
   * - Frame shorter than LEN_MIN or longer than LEN_MAX
     - ``len_err`` at its end. With LEN_MAX at 65535 no frame is too long, because the length
       saturates.
   * - A third frame end in one word (frames shorter than 4 bytes)
     - Every end is checked and forwarded with its own status and counted. A word can hold up to
       eight ends.
   * - Word while the switched logic is stopped, in reset or isolated
     - Dropped. An open frame on its channel is closed by the drain before isolation, or by
       the flush after a reset.


Abort rule
==========

Every SOF that reaches ``pb_`` is closed by exactly one end (real or forced) or by one abort.
``pb_abort`` is one bit per word and closes the frame that was open on ``pb_chan`` before the
word. If that channel has no open frame at the packet buffer it has no effect. A frame cut off
within its own word is closed by a forced end and not by the abort bit, so one word can carry
one abort and still close a second cut frame.

Aborts come from four causes:

- an SOF that cuts the frame carried from an earlier word
- the flush. When the switched logic leaves reset all channels are flush-pending. An accepted
  word on a flush-pending channel carries ``pb_abort`` = 1 and clears the flag.
- a channel that is in frame while disabled
- a channel that is in frame while ``pwr_stop`` is 1 (standby drain)

The last three send an abort-only word (``pb_valid`` 1, ``pb_abort`` 1, ``pb_chan`` the channel,
all lane flags and status bits 0) unless an accepted word carries the flush abort. Abort-only
words use S4 slots that have no accepted word. The slot goes to the dropped word's own channel
if that channel is in frame or flush-pending, and otherwise to the lowest-numbered channel that
needs one. An abort clears the channel's in-frame and flush-pending flags.

S4 judges the need for an abort with the tile's registered ``pwr_stop`` and the applied enables
as they are when the slot reaches S4, not as they were when its word was sampled. A slot can
therefore close a channel while a word of that channel, accepted before ``pwr_stop`` rose or
before the channel was disabled, is still in S1 to S3. That word then finds the channel out of
frame, so its lanes are dropped and its EOF is a stray end.

Once the words accepted before ``pwr_stop`` rose have passed S4, no slot has an accepted word,
so all sixteen channels are closed within 16 cycles. In normal traffic an abort waits for the
first slot without an accepted word. A line that delivers an accepted word in every cycle
delays it until a word is dropped or a cycle is idle.


Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
     - Resets
   * - ``rst_n``
     - ``clk``
     - 64 clk cycles (64 ns)
     - datapath and channel state, applied configuration copy (all channels disabled),
       pass-through valid bits, counters and their open-frame view, sequencer (restarts in
       WAIT_GOOD)
   * - ``presetn``
     - ``pclk``
     - 4 pclk cycles (40 ns)
     - APB fabric, tile and power registers, counters' snapshot copies

Both resets assert asynchronously and are released through a two-flop reset synchronizer
(``crc_reset_sync``) in each tile and in the block. Behind the synchronizers all flops use a
synchronous reset, since the ASAP7 scan flop has no reset pin, and each unit registers the reset
once more locally. A flop therefore enters and leaves reset within 4 edges of its clock after
the reset pin changes.

The minimum lengths follow from what each reset must reach:

- ``rst_n`` must be seen by the ``pclk`` side, which samples the ``clk`` domain's reset state
  through a two-flop synchronizer. A level that lasts 3 pclk periods (30 ns) is caught in any
  phase. 64 ns is twice that and far more than the 4 clk edges of the local tree.
- ``presetn`` must reach all ``pclk`` flops, which takes 4 pclk edges. The ``clk`` side needs
  to see nothing, because both handshakes return to idle by themselves.

A reset of one domain alone does the following:

- ``rst_n`` alone. APB registers keep their values. Because the applied copy is no longer
  valid, the ``pclk`` side sends the whole configuration again as soon as both domains are out
  of reset, and the copy then equals what APB reads back. The sequencer restarts, so the
  switched logic is reset once more by the wake sequence and the flush follows. Counters
  restart from 0 and the snapshot copies keep their last values.
- ``presetn`` alone. APB registers return to their reset values, and the ``pclk`` side sends
  this configuration (all channels disabled) to the datapath. PWR_CTRL returns to 0, which
  requests the rail on. Counters keep counting and their snapshot copies read 0, unless a
  CLEAR snapshot in flight restarts them (guntur-crc interface, Where requests meet).

The tile registers its ``pwr_`` inputs in always-on flops without a reset. They follow the
sequencer, whose registers reset to the WAIT_GOOD values (``pwr_stop`` 1, ``pwr_iso`` 1,
``pwr_clk_en`` 0, ``pwr_srst`` 1), so the tile holds those values within 4 clk edges of
``rst_n`` falling. In scan, ``test_mode`` bypasses
the reset synchronizers so that the reset pins act directly.


Power sequencer
===============

``crc_power_seq`` runs on ``clk`` in the block's always-on logic. It reads PWR_CTRL.STANDBY
through a two-flop synchronizer and ``pwr_rx_good`` through another (``crc_sync``). Its
outputs are registered at the same edge as its state, decoded from the next state, so that
``pwr_rx_off_req`` cannot glitch and the path from power-good to the clamps holds one sequencer
register. ``pwr_stop``, ``pwr_iso``, ``pwr_clk_en`` and ``pwr_srst`` go to each tile, where they
are registered once more.

=========  ====  ===  ======  ====  ========  ======================================================
State      stop  iso  clk_en  srst  off_req   Leaves
=========  ====  ===  ======  ====  ========  ======================================================
WAIT_GOOD  1     1    0       1     0         to CLK_ON at the edge of the SETTLE-th consecutive
                                              high sample of synchronized power-good. Reset
                                              state.
CLK_ON     1     1    1       1     0         to ISO_OFF after RESET_HOLD cycles
ISO_OFF    1     0    1       1     0         to FLUSH after one cycle
FLUSH      1     0    1       0     0         to ACTIVE after FLUSH cycles
ACTIVE     0     0    1       0     0         to DRAIN when STANDBY is 1
DRAIN      1     0    1       0     0         to ISOLATE after DRAIN cycles
ISOLATE    1     1    1       0     0         to CLK_OFF after one cycle
CLK_OFF    1     1    0       0     0         to RESET after one cycle
RESET      1     1    0       1     0         to OFF_REQ after one cycle
OFF_REQ    1     1    0       1     1         to OFF after OFF_MIN cycles
OFF        1     1    0       1     1         to WAIT_GOOD when STANDBY is 0
=========  ====  ===  ======  ====  ========  ======================================================

In CLK_ON, ISO_OFF, FLUSH, ACTIVE, DRAIN, ISOLATE, CLK_OFF and RESET a low synchronized
power-good is a level condition. The sequencer moves at once to WAIT_GOOD, whose outputs it
drives from the next cycle, and sets PWR_EVENT.PG_LOST. A fall in OFF_REQ, OFF or WAIT_GOOD is
expected and sets nothing. Isolation is never released while synchronized power-good is low,
and every path into WAIT_GOOD raises ``pwr_stop``, which is lowered only on entry to ACTIVE.

STANDBY is read only in ACTIVE and OFF. A request that arrives during the wake is acted on once
ACTIVE is reached, which lasts at least one cycle, and a request cleared during standby entry is
acted on in OFF.

The wake releases isolation while ``pwr_srst`` still holds the switched outputs idle, then
releases the reset so that the flush leaves through open clamps, and lowers ``pwr_stop`` last.
FLUSH and DRAIN are about twice their need and RESET_HOLD about three times:

======================  ======  ==============================================================
Count                   Cycles  Need
======================  ======  ==============================================================
SETTLE                  256     regulator soft-start. Any low sample restarts the count.
RESET_HOLD              16      ``pwr_srst`` reaches all switched flops through the tile
                                register and the local reset register with the clock running
                                (up to 5 edges) and clears all 7 stages at once
FLUSH                   48      1 (tile register), 3 (local reset release), 16 (abort-only
                                words), 2 (S5 and S6): 22 cycles
DRAIN                   48      1 (tile register), 4 (words in S0 to S3 reach S4), 16
                                (abort-only words), 2 (S5 and S6): 23 cycles
OFF_MIN                 1024    the request is held this long so that a quick wake cannot
                                pass a power-good that has not fallen yet
======================  ======  ==============================================================

Power-good must fall at least 8 clk cycles before VDD_RX leaves its operating range. Clamps
must be closed before the switched logic's outputs become undefined, and the counters sample
the clamped ``pb_`` outputs at each edge. The path from the fall to a closed clamp is:

================================================  ===========
Step                                              Cycles
================================================  ===========
fall to the next clk edge                         up to 1
metastable first synchronizer sample              1
second synchronizer flop                          1
sequencer state register                          1
tile ``pwr_iso`` register                         1
AND clamp                                         under 0.1
total                                             under 5.1
================================================  ===========

Power-good therefore has to lead the rail by 6 cycles. The requirement of 8 leaves 2 cycles
for skew between the regulator's power-good and its rail. A four-state netlist simulation forces
the switched logic unknown 8 cycles after the fall and requires ``pb_`` and the counters to stay
defined.


Scan
====

After floorplan all flops but the synchronizers (``crc_sync``, ``crc_reset_sync``) is an
SDFHx1_ASAP7_75t_R. A chain stays within one power domain and one clock, so there are three
kinds: VDD_RX on ``clk``, VDD on ``clk`` and VDD on ``pclk``. Clock gates take ``scan_en`` on
their SE pin. ``test_mode`` bypasses the reset synchronizers and holds the sequencer's tile
outputs active (``pwr_stop`` 0, ``pwr_iso`` 0, ``pwr_clk_en`` 1, ``pwr_srst`` 0), so VDD_RX must
be on during scan test.

The tile has four chains, stitched by location:

=====  =====================
Chain  Kind
=====  =====================
0, 1   VDD_RX on ``clk``
2      VDD on ``clk``
3      VDD on ``pclk``
=====  =====================

The block has eight chains. Each block chain is of one kind and concatenates tile chains of that
kind with segments of the block's own flops of that kind (the block has no VDD_RX flops). Shift
time is set by the longest chain, so we balance them in three steps:

- The number of block chains of each kind is the one that gives the shortest longest chain for
  the flop counts of the first synthesis (runs/synth_counts.csv).
- Tile chains have fixed lengths. We assign them to the block chains of their kind with the
  method of Scan chain balancing by two times reordering (abstract): sort ascending, divide
  modulo the number of chains, reverse the group of remainder zero, recombine, divide modulo the
  number of chains again and sum each group.
- The block's own flops can be cut anywhere. They fill the shorter chains of their kind,
  longest segment first, until each chain lies within a margin of the mean, as in the mean-value
  margin method of Wrapper scan-chain balancing abstracts (second abstract).

The sixteen VDD_RX tile chains are alike, so the split of a tile's switched flops between
chains 0 and 1 is chosen to let them pack evenly: 1:1 for four VDD_RX block chains, 1:4 for
five (four chains of two long tile chains and one of eight short ones) and 1:2 for six.

Shift runs at 10 ns on both clocks, with 4.0 ns on all ports. A scan shift simulation passes a
pattern through each chain of both levels.

The chains as stitched in the flow (tile placement of commit a621d83, block run of
runs/guntur_crc_signoff.rst):

=====  ===============  ===============================================  ======
Chain  Kind             Contents                                         Flops
=====  ===============  ===============================================  ======
0 - 3  VDD_RX on clk    tile chain 1 of two tiles each (2 x 2,507)       5,014
4      VDD_RX on clk    tile chain 0 of all eight tiles (8 x 627)        5,016
5      VDD on clk       tile chain 2 of tiles 0 to 3, 2,097 own flops    3,917
6      VDD on clk       tile chain 2 of tiles 4 to 7, 2,098 own flops    3,918
7      VDD on pclk      tile chain 3 of all 8 tiles, 1,442 own flops     2,498
=====  ===============  ===============================================  ======

The CLEAR change adds one ``pclk`` flop per port, stitched after the request flop of its port in
chain 7, which then holds 1,450 own flops and 2,506 in all. Eight inverting flops keep the
chain's polarity.

The longest chain sets the shift time: 5,016 cycles, 50.2 us a load at 100 MHz. The 7,835 VDD
flops on ``clk`` need two chains, which then stay below the VDD_RX chains, since chains of
different kinds cannot be joined.


Floorplans
==========

Tile
----

The tile is square at 52% utilization. With the planning estimate of about 3,400 um² of cells,
its side is 81 um. The real side is set from the first synthesis (runs/synth_counts.csv). Data
flows south to north:

- ``rx_`` pins along the south edge in lane order, lane 0 at the west
- the switched region (VDD_RX) in the south part, with the input register, the lane partials
  above it, the combine tree across the middle and the channel state, frame check and output
  stage above that
- an always-on band (VDD) 13 um high across the north edge, holding the pass-through register
  in its middle, the clamps under the ``pb_`` pins, the APB registers, the configuration copy,
  the ``pwr_`` registers and the reset synchronizers
- ``pb_``, APB, ``pwr_``, clock, reset and scan pins on the north edge
- ``pt_in_`` pins on the west edge and ``pt_out_`` pins on the east edge, over 30 um at the
  north end, on M4 and M6

The band's height sets the switched region's density. With about 270 um² of always-on cells
(385 pass-through flops, about 200 configuration and APB flops, 118 clamps, decode and buffers)
the switched region's utilization is (3,400 - 270) / (81 x (81 - 13)) = 57%, and the band is
about a quarter full. A taller band pushes the switched region, where the combine tree sets
congestion, above 57%. Both figures are reported from placement.

A 13 um band has 270 M4 tracks (48 nm pitch) and 203 M6 tracks (64 nm), 473 in all or 331 after
a 70% derate, which is fewer than the 385 wires of the bus. The bus therefore also runs over the
upper rows of the switched region, which is allowed for wires but not for cells. We keep the bus
to half of the derated M4 and M6 tracks it crosses, so that the band and the upper switched rows
keep the rest, and that gives the pin span: 385 / (0.5 x 0.7 x 36.5 tracks per um) = 30 um.
Over 30 um the 385 pins of one edge alternate between M4 and M6, one pin every 156 nm on each
layer. On the track grids that is every third M4 track (144 nm, 193 pins over 27.8 um) and every
second M6 track (128 nm, 192 pins over 24.6 um), so each pin has a free track on both sides.
West and east pins of one bit are at the same height, and M6 straps are kept off the pin tracks.

No cell of an always-on net is placed outside the band. The flow assigns each repair buffer to
its driver's region before each legalization, and a CI check counts cells in the wrong region.

Block
-----

The eight tiles sit in one row along the south edge, so that each port's ``rx_`` pins lie
straight below its tile. The die is 740 um by 100 um:

- width: two edge-register columns of 11 um, eight tiles of 81 um and seven channels of 10 um
  (22 + 648 + 70 = 740 um)
- height: 81 um of tile, a 15 um north strip and 2 um at each of the south and north edges for
  the pin escapes

The channels are plain, at most 10 um, and carry only the bus between neighbouring tiles'
pin spans, straight across.

The north strip holds each port's counters above its tile, the APB fabric and the sequencer in
the middle, and the ``pb_`` pins above each tile. The sixteen scan clamps of ``u_scan_clamp``
sit in its first row beside the switched tile pins that drive them, fixed there before
placement, and the nets from those pins to the clamps are kept from repair, so that no
always-on cell takes a switched signal ahead of its clamp. Over the tiles the block has only M7, which
runs north to south, so the strip is the only east-west corridor. Its height comes from the
wires that cross the cut beside the fabric:

=========================  ==================================================  =====
Group                      Wires                                               Count
=========================  ==================================================  =====
read-back OR chain         32 data, ``pslverr``, ready                         34
APB control                12 address, 32 write data, ``pwrite``,              54
                           ``penable``, selects of the four tiles and four
                           counter blocks on that side
sequencer to tiles         ``pwr_stop``, ``pwr_iso``, ``pwr_clk_en``,          4
                           ``pwr_srst``
raw resets                 ``rst_n``, ``presetn``                              2
scan                       ``scan_en``, ``test_mode``, up to eight chain       10
                           links
clock trunks               ``clk``, ``pclk``, shielded                         6
total                                                                          110
=========================  ==================================================  =====

The strip's counters are register-dense and route their own nets in the same space, so we give
through wires at most a third of the derated M4 and M6 tracks, 36.5 x 0.7 / 3 = 8.5 tracks per
um. 110 wires then need 12.9 um, which we round up to 15 um (56 rows) for the repeaters of
the through wires.

The west and east edge registers sit in columns 11 um wide that span the full tile height. A bit
needs a flop (1.35 um wide) and a port buffer (0.27 um). Placed on the 111 rows beside the 30 um
pin span at 55% row fill, 385 bits need 385 x 1.62 / 111 / 0.55 = 10.2 um. The columns run the
full height so that hold and repair buffers find room outside the span.


Power grid and bumps
====================

The IR limit is 3% at 1.25 times the peak workload's power. Static drop scales with current, so
that is 2.4% at the measured power, and the drops of the two levels add. We give 0.6% to the
tile and 1.8% to the block, which is 4.2 mV and 12.6 mV at the typical corner (0.70 V). The
block's share is the larger because VDD_RX reaches the switched regions from only two bump rows.
The peak workload is back-to-back frames of the minimum configured length with random payload
on all sixteen channels of every port and both FCS types (``test=workload``).

Tile:

- M1 and M2 rails, M5 and M6 straps, power pins on M6
- the switched region has its own VDD_RX rails and straps, densest over the combine tree, and
  the band its own VDD rails and straps. VSS is shared and joined in metal.
- VDD straps may cross the switched region on M5 and M6 without joining its rails, which gives
  the block more VDD entry points

The package's 50 um array puts 15 columns by 2 rows under the die, 30 sites at
x = 23.2 + 50i and y = 25.2 or 75.2 um on the 746.3 x 100.4 um die, centred on it. The block
fixes their assignment by each net's current at the peak workload: VSS returns all 148 mW,
VDD_RX carries 112 mW into the tiles and VDD 37 mW, of which the tiles draw 25 mW. VSS and
VDD_RX take 12 sites each in a checkerboard, so both are within 28 um of every tile's centre,
and VDD takes 6: one at each end, beside the edge column and paired there with VSS, and four
over the strip at columns that no tile needs for both of the other nets. With 10 sites a net,
the middle tiles have only one bump column within 31 um, so one net always lies 37 um or more
away, and no such pattern passed (runs/guntur_crc_grid.rst). Each bump is given to sign-off as
four points on each M9 strap of its net under its 16 um pad (``flow/guntur_crc/bumps.tcl``
writes them to ``signoff/guntur_crc.bumps.toml``, and the block flow stops when the committed
copy differs from the floorplan's).

The block's grid joins the layers at right angles only, so that no via stack spans more than
one layer pair:

- M1 and M2 rails, and M5 straps (VDD and VSS, 0.12 um, pitch 4.32 um) over the strip, the
  edge columns, the channels and the rows under the tiles
- M6 straps (VDD and VSS, 0.288 um) over the strip and across the block from the south rows
  to the tiles' top, except over the channels at the pass-through pin span, whose M6 wires
  cross there, and within 4.5 um of the west and east edges, where the bus pins are. The edge
  columns so get M6 over their full height. pdngen cuts the straps at M6 obstructions that
  ``bumps.tcl`` removes once the grid is built.
- M7 straps (VDD_RX, VSS and VDD) north to south: 0.288 um on a 2.56 um pitch over the strip,
  the channels and the edge columns, and 0.544 um on a 1.92 um pitch over the tiles, where the
  block routes no signal, joined to each tile's M6 supply pins
- M8 and M9 groups of the three supplies (1.6 um straps, pitch 7.8 um), and a narrow VDD and
  VSS pair on M8 over the rows under the tiles. Both layers are at the deck's spacing for wide
  straps (1.0 um), so wider straps gain little.

The strip's first row is 1.3 um clear of the tiles, where the M5 straps begin.

Sign-off charges a tile's whole power to each of its supplies at the block, which overstates
VDD about six times. VDD could pass that count only with about ten sites, taken from VDD_RX and
VSS, which carry the real current. The VDD item is therefore recorded as a limitation of the
tool, and ``make targets`` checks VDD with each tile's own VDD current in its place.


Clocking
========

==========  ======  ==================  ====================================================
Clock       Port    Period              Domain
==========  ======  ==================  ====================================================
core        clk     1.0 ns (10 ns in    datapath, pass-through, counters, sequencer
                    shift)
APB         pclk    10 ns               APB fabric, register blocks, counter snapshot copies
==========  ======  ==================  ====================================================

The two clocks are asynchronous. Setup uncertainty is 30 ps and hold uncertainty 8 ps, with 5%
OCV at the slow and the fast corner.

Both clocks enter at the middle of the block's north edge. The tiles are built first, and the
block clocks its own registers (edge registers, counters, fabric, sequencer) and the tiles'
registers at one mean arrival, so that the paths between them see only the tree's spread.
Because block sign-off times the tiles through their Liberty views, a flat timing run over
both levels checks the paths between tiles, edge registers and counters.

Block clock tree
----------------

Each clock has the same tree, built by ``flow/guntur_crc/clock_tree.tcl``, which finds its
sinks by query:

- Trunk. A chain of BUFx12f (LVT) repeaters along the strip, one 4 um above each tile's clock
  pin, four westward and four eastward from the port. Each repeater drives its tile's clock
  pin and one tap. The two end repeaters also drive a tap for their edge column.
- Taps. A BUFx12f (RVT) at the centroid of the block's registers over one tile (counters,
  fabric and sequencer within half a channel of the tile), or of one edge column. A clk tap
  serves 300 to 510 registers, a column tap 386, a pclk tap 110 to 235.
- Trees. The tree builder builds a tree below each tap only (``-clk_nets``), with LVT
  BUFx12f, BUFx8 and BUFx4f. Clock wires are estimated on M5 (19 ohm/um) rather than at the
  platform's 51 ohm/um. The trunk and taps are not rebuilt.
- Balance. At the slow corner, a tile's registers arrive at its pin's arrival plus the tile's
  insertion delay (the mean of ``min_clock_tree_path`` and ``max_clock_tree_path`` in its slow
  view, 200.8 ps for clk and 70.4 ps for pclk), and a tap's registers at the tap's input plus
  the measured delay of its tree. The target is the latest of these. One BUFx2 (RVT) goes in
  front of every tile pin and tap, so that the trunk's loads stay fixed, and further BUFx2
  (about 23 ps each) bring each pin within half a buffer of its target.

The trunk's end repeaters are the latest points (about 308 ps at SS for clk), so the target
is the end tiles' registers, about 509 ps for clk and 423 ps for pclk. The middle taps and
tiles take up to 11 delay buffers. Because each tile and its tap hang on the same repeater,
the paths between a tile and the counters above it share the trunk up to that repeater.

Release 1.2 changes the tree in four ways, each set in the gated block's configuration:

- Trunk. The chain of repeaters is replaced by an H-tree along the strip: a repeater at the
  port drives one at the middle of each side's four tiles, which drives one at the middle of
  each pair, which drives the pair's clock pins, their taps and gate taps, and at the ends the
  column taps. Every tile pin then lies three repeaters and the same wire from the port. With
  the chain, the end tiles were four repeaters out, and at FF, whose buffers are about twice
  as fast as at SS and whose wires are not, tile 0 took its clock about 40 ps after tile 1.

- Gates. The counters' clock gates of each span hang on a gate tap beside the span's tap,
  balanced as a tap, and the earlier gates of a tap are trimmed to its latest. The tree
  builder builds a tree below each gate.
- Corners. The count of delay buffers at each pin is the one that brings it closest to its
  targets at SS and at FF together. A BUFx2 is about 24 ps at SS and 12 ps at FF, while the
  trunk's wire delay hardly changes, so a balance at SS alone leaves the end tiles about 50 ps
  late at FF, and the line inputs short of hold there.
- Advances. The west edge column's registers are planned 45 ps and the tiles' 30 ps before
  the others, since their inputs from the pins have a minimum delay of 0 from the mean
  arrival, while their setup keeps over 200 ps and 100 ps at SS. Sign-off holds the port
  registers within 50 ps of the mean arrival, so its configuration lists the west column as
  registers clocked apart for pin timing, with that reason.

Hold is then repaired after global routing, on its parasitics, and not after the tree.

Each crossing between ``clk`` and ``pclk`` is a handshake or a level through a two-flop
synchronizer. The SDC bounds each crossing and each asynchronous input by
``set_max_delay -ignore_clock_latency`` of one clk period (1.0 ns) with the hold check cut.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Crossing
     - Direction
     - Scheme
   * - configuration request, acknowledge and copy valid
     - both
     - synchronizer
   * - configuration hold register to the applied copy
     - pclk to clk
     - data held, captured on the synchronized request
   * - counter snapshot request and acknowledge
     - both
     - synchronizer
   * - counter hold register to the snapshot copies
     - clk to pclk
     - data held, captured on the synchronized acknowledge
   * - snapshot CLEAR bit
     - pclk to clk
     - data held while the request is high, read only at the capture edge
   * - STANDBY
     - pclk to clk
     - synchronizer
   * - RX_ACTIVE, RX_OFF, PG_LOST toggle, ``clk``-domain reset state
     - clk to pclk
     - synchronizer
   * - ``pwr_rx_good``
     - pin to clk and pclk
     - synchronizer
   * - ``rst_n``, ``presetn``
     - pin
     - reset synchronizer

The configuration hold register is loaded only when a request is raised and is not reset, so a
``presetn`` in the middle of an apply cannot change it while the ``clk`` side may still capture
it.



Clock gating
------------

Release 1.2 clocks the registers that would otherwise reload their own value through gates.
The kit has no enable flop, so each such register was a flop with a recirculating
multiplexer, clocked every cycle. Each gate is a ``crc_clock_gate`` (the kit's ICGx1, RVT, in
RTL) on ``clk`` or ``pclk``, and takes ``scan_en`` as its test enable, so that shift clocks
every flop and capture follows the functional enable. Registers that load every cycle, such as
the pipeline stages and the pass-through, stay on the plain clock, since gating them would
change what the ports show while ``valid`` is low.

==============  =====================================  =====  ======  ====================================
Level           Registers                              Flops  Gates   Enable
==============  =====================================  =====  ======  ====================================
tile            one channel's residue, length, error   800    16      word accepted for that channel
                and FCS-32 flag (``g_chan[N]``)
tile            applied configuration copy (band)      64     1       reset, or the synchronized request
                                                                      not yet acknowledged
block, a port   each of the five counters              160    5       reset, restart, or a non-zero add
block, a port   snapshot hold register                 160    1       the capture edge
block, a port   open-frame flags                       16     1       reset, or a classified word
block, a port   snapshot copy (``pclk``)               160    1       reset, or a finished snapshot
==============  =====================================  =====  ======  ====================================

A register with a synchronous reset keeps it, and its gate's enable includes the reset, so
that a reset reaches the register in the cycle it did before. A channel's residue, length and
flags have no reset, as in release 1.1: a reset sets every channel's flush flag, so that its
next word starts a frame from the SOF value or is aborted, and the old contents are never
read. The frame flags of a channel (``in_frame_q``, ``flush_q``) load on a reset, an accepted
word or an abort slot, and stay on the plain clock. The tile's APB registers and its
configuration hold register run at 100 MHz and stay ungated.

Each gate belongs to its registers' domain and region: the channel gates sit in the tile's
switched region and die with VDD_RX, while the configuration copy's gate sits in the band. A
gate's enable is a register output through at most a few gates, timed at SS by the clock
gating check against the gate's own clock pin. The restart term carries CLEAR, a ``pclk``
register, to 40 gate enables of each port. It is 0 whenever CLEAR can change, and the bound
between the clocks covers the enable pins as it covers the counters' data inputs.

The tree builder builds a tree below each gate. In the tile, the stock builder balances the
gated groups with the other registers, and the tile's views carry the insertion delay that
results (228 ps at SS against 201 ps before), which the block's balance reads. In the block,
the gates of each span hang on a tap of their own, which is balanced with the other taps on
the mean arrival of the registers behind its gates, and delay buffers in front of the earlier
gates of a tap bring them to its latest, since a snapshot takes the counters straight into
the hold register. On the trials, gates left inside the taps' trees arrived about 65 ps after
their tap's ungated registers at SS (runs/guntur_crc_hold-buffers.rst).

Power recovery
--------------

Release 1.1 reads 148.44 mW on the peak workload, 17.04 mW in each tile and 12.10 mW in the
block's own cells (sign-off of the tile and of the changed block, power groups in
runs/power_release-1.1.rst). The goal of release 1.2 is at most 136.5 mW on the same workload,
8% less. The estimates below take each flop's clock pin at about 1.1 uW and the clock tree at
about 1.0 uW for each sink it feeds, from sign-off's instance table. Under the peak workload
one channel of a tile is written each cycle, and a port ends a good frame in most cycles and
classifies a word in every cycle, so its good counter and open flags stay clocked while its
error counters close.

=============================================  ==============  ==========================================
Recovery                                       Saving (mW)     Risk
=============================================  ==============  ==========================================
channel gates, 8 tiles                         12 to 12.6      setup on the channel update loop; gate
                                                               enable timing; scan capture
configuration copy gates, 8 tiles              about 1         reset and apply reaching a closed gate
counter, hold, open and copy gates, block      about 5         CLEAR and capture edges; the block tree
                                                               must balance gated groups
hold buffers, at most half of 1,566            about 0.2       hold at FF through the tile arcs
downsizing and threshold recovery              small           setup at SS
=============================================  ==============  ==========================================

The release-1.1 function is kept in every cycle at every port. The gated RTL is proved
equivalent to release 1.1's with each gate read as an enable, and the locked testbench with
the patches of later tests runs on it unchanged.

Modes
=====

=========  =================================================================================
Mode       Timed
=========  =================================================================================
func       everything, clk at 1.0 ns and pclk at 10 ns
standby    VDD_RX off, isolation on, switched clock stopped, always-on logic at full speed
           (case analysis ``pwr_iso`` = 1 and ``pwr_clk_en`` = 0 at the tile's ``pwr_``
           registers, or at the sequencer's outputs in the block)
shift      ``scan_en`` and ``test_mode`` at 1, clk and pclk at 10 ns
=========  =================================================================================


Port budgets
============

The block's budgets are fixed: ``rx_`` inputs 0.45 ns, ``pb_`` outputs
0.50 ns, ``pt_in_`` and ``pt_out_`` 0.40 ns, APB 4.5 ns on pclk, all ports 4.0 ns in shift,
inputs driven by BUFx2_ASAP7_75t_R and outputs loaded with 5 fF. The tile's budgets follow from
them with the block's wires taken off. Both are counted from the mean clock arrival, and the
tile uses the same driver and load.

.. list-table::
   :header-rows: 1

   * - Tile ports
     - Clock
     - Input (ns)
     - Output (ns)
     - Reason
   * - ``rx_*``
     - clk
     - 0.50
     -
     - the block's 0.45 plus up to 50 ps for the south port buffer and the wire up to the tile
   * - ``pb_*``
     - clk
     -
     - 0.55
     - the block's 0.50 plus up to 50 ps across the strip and the north port buffer
   * - ``pt_in_*``, ``pt_out_*``
     - clk
     - 0.55
     - 0.55
     - a tile-to-tile path gets 0.45 in each tile, which leaves 70 ps of the 0.97 ns
       (period less setup uncertainty) for the 10 um channel and the skew between tiles. The
       edge registers are 11 um away and fit the same budgets.
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - pclk
     - 3.0
     -
     - from the fabric's registers across up to 370 um of strip
   * - ``prdata``, ``pready``, ``pslverr``
     - pclk
     -
     - 5.0
     - OR chain back to the fabric's registers. The path from ``psel`` to ``prdata`` inside
       the tile keeps 1.97 ns.
   * - ``pwr_*``
     - clk
     - 0.60
     -
     - up to 370 um from the sequencer, registered next to the pins
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - clk (shift)
     - 4.0
     - 4.0
     - as the block

Hold on ``rx_`` needs a margin in the block against the tile's fast view. The view reads the
tile's hold checks at those pins about 10 ps short of flat timing, since the tile's own clock
tree takes the on-chip-variation derate only in flat timing (``rx_data[32]`` of tile 5 at FF:
99.3 ps in the view, 113.7 ps through the tile's netlist, on the second gated layout of
commit ac2a772). Each line input's port buffer is therefore the kit's HB2xp67, which has the
BUFx2 footprint and adds about 10 ps at FF. In front of the heavy pins (``rx_valid`` at
11.8 fF and ``rx_chan`` at 7.0 fF) the BUFx2 stays and the delay cell goes ahead of it. In
what-if timing of that layout with every port buffer swapped, hold on ``rx_`` is at least 15 ps
at FF in the block (``rx_data[352]``, the worst before, from 5.8 to 15.6 ps) and setup on ``rx_``
keeps 151 ps at SS.

``rst_n`` and ``presetn`` at both levels, and ``pwr_rx_good`` at the block, are asynchronous and
bounded by ``set_max_delay -ignore_clock_latency`` of 1.0 ns to their synchronizers. At the
block the bound counts from the clock edge at the pin (``set_input_delay -clock clk 0``). An
input delay against the reference register would add that register's clock arrival to the
path while the capture clock's is dropped, and the reference arrival differs between the block
(about 400 ps) and flat timing (575 ps), so the same wires would read 175 ps later flat. The
block's flow keeps the reference register on these pins, since its hold repair on them serves
shift mode, where the tester drives them against the mean clock arrival. The tile's
constraints still count from its reference register, which only tightens the tile's own
bound.


Speed grade 1.25 GHz
====================

The grade is the same block with clk at 0.8 ns in ``func`` and ``standby``. pclk and scan
shift stay at 10 ns, and the uncertainties stay at 30 ps for setup and 8 ps for hold. The
function, the cycle-exact interface (latency 7, pass-through 10 cycles), pins, pin order,
outlines and bump pattern are release 1.2's, so the grade drops into the same slot on the chip.
Its files carry the suffix ``_1g25`` (constraints, sign-off configurations and design files),
and it is built in folders of its own.

Port budgets
------------

The block's clk budgets keep their share of the period, because the delineator, the packet
buffer and the egress block move to the same clock. A tile budget is the block's budget plus
the block's wire (up to 50 ps, not scaled), plus what the block's clock plan takes from the
tile: its registers are clocked 30 ps ahead of the block's mean arrival, and the 5% derate on
about 480 ps of block insertion is 24 ps. That reserve counts against the tile's inputs. On
the outputs the early launch and the derate nearly cancel.

.. list-table::
   :header-rows: 1

   * - Ports
     - Block at 0.8 ns
     - Tile at 0.8 ns
     - Reason for the tile's figure
   * - ``rx_*``
     - 0.36 in
     - 0.47 in
     - 0.36 plus 50 ps of port buffer and wire, 30 ps of early capture and 24 ps of derate,
       which leaves the tile 0.30 ns from pin to register
   * - ``pb_*``
     - 0.40 out
     - 0.45 out
     - 0.40 plus 50 ps across the strip, which leaves the tile 0.32 ns
   * - ``pt_in_*``, ``pt_out_*``
     - 0.32 each way
     - 0.45 each way
     - each tile keeps 0.32 ns inside, so a tile-to-tile path leaves 130 ps of the 0.77 ns
       for the 10 um channel, 48 ps of derate on two branches and the skew between tiles
   * - ``pwr_*``
     -
     - 0.55 in
     - 0.55 ns for the block's wire from the sequencer, which runs up to 370 um of strip
       from registers clocked at the tiles' latest arrival, and 0.22 ns inside the tile,
       where the inputs are registered next to the pins. At 0.60 ns the tile's hold repair
       could not add the 57 ps that ``pwr_clk_en_q`` needs at SS without breaking setup.
   * - ``scan_in``, ``scan_out`` outside shift (clk chains)
     - 0.30 each way
     - 0.45 each way
     - these ports carry nothing at speed. The block's 0.30 ns leaves the chain ends the
       0.47 ns inside that they had at 1.0 GHz, from the sequencer's clamps across the strip.
       ``scan_en`` and ``test_mode`` are held at 0 by case analysis in ``func`` and
       ``standby``
   * - APB, shift
     - 4.5, 4.0
     - 3.0 / 5.0, 4.0
     - unchanged, on pclk and on the 10 ns shift clock

The resets, ``pwr_rx_good``, ``pwr_rx_off_req`` and every crossing between clk and pclk are
bounded to one clk period, 0.8 ns.

Timing plan
-----------

At 1.0 GHz the tile kept +50.4 ps at SS on the S4 loop, with every path of the top ten ending
on ``length_q`` or ``residue_q``, so about 150 ps must be found at 0.8 ns. The worst path spent
94 ps in the select register, 225 ps in the buffer tree that spreads one bit of
``prefix_chan_select`` over the 52 read gates and the clock gate enable of its channel, 130 ps
in the read AND-OR, 215 ps in the saturating add and 57 ps in the 16-load net to the channel
flops. We close it in this order, and take the next step only where the placed report of the
step before still misses:

- Placement and repair at the grade's period, with the flow's threshold swap free to use SLVT.
  Synthesis keeps mapping to RVT and LVT, so that SLVT stays on the paths that need it.
- S4. ``prefix_chan_select`` registered in copies, one for each group of loads, so that no
  copy drives more than about 16 gates and the buffer tree shrinks to one level. The copies
  load the same value on the same clock as the original, without reset, so the interface stays
  cycle-exact, and the change is proved equal to release 1.2's RTL with the copies matched to
  the original register. Back-to-back words of one channel still need no bypass, since the
  state is read and written in the same cycle as before.
- S5 compares the registered state and Q(e). Its residue bits fan out to eight end-lane
  matrices, and they get the same treatment if a placed report shows the need.
- The block's counters (32-bit increments), the edge columns and the sequencer kept 70 to 100
  ps at 1.0 GHz, most of it lost to skew between a counter's gated clock and its reset
  register, so the block's tree balances the gates' branches against the other registers.
- Each clock gate's enable is at most a few gates from registers (a channel's write enable is
  the S3 accept and select, a counter's the reset, the restart and the add), and its setup is
  judged at the gate's own clock pin, which is up to about 170 ps ahead of its registers.

SLVT and the clock tree
-----------------------

At most 28% of each level's cells may be SLVT. The flow swaps thresholds only on cells with
negative slack against a 30 ps margin, and ``make targets`` reports the share of each level.

The tile's tree stays on LVT buffers, and the grade's tile view gives its clk pin a mean
insertion of 236.7 ps at SS and 144.1 ps at FF (release 1.2's: 228.3 and 141.3 ps). The
block's clk reaches its registers 466 to 598 ps after the port at SS in release 1.2. The 5% derate on that insertion costs a path between two branches
up to about 50 ps before reconvergence credit, which is 6% of the grade's period, so the block's
tree keeps its release 1.2 structure and aims at no more insertion than before.

Power and grid
--------------

Power scales with the clock, so about 165 mW is expected on the peak workload. At that power
release 1.2's grids would drop about 1.89% on VDD_RX and 1.83% on VSS in the block against its
1.8% share, and 0.50% in the tile against its 0.6%. The block's grid may change where the drop
needs it, and the bump pattern may not. Its M8 and M9 groups already fill their 7.8 um pitch
(three 1.6 um straps at the deck's 1.0 um spacing), so VDD_RX and VSS can only widen by taking
width from VDD, whose own drop is about 1.0%. The split is chosen with ``make grid-trial`` on
the routed block before the layout is rebuilt, and VDD's drop is reported with it.

Times outside the chip
----------------------

The grade keeps every count in clk cycles, because the interface and its testbench are
cycle-exact. The counts that stand for a time outside the chip therefore shrink by a fifth,
and the integration notes give the regulator's rules in ns for each grade:

.. list-table::
   :header-rows: 1

   * - Count
     - clk cycles
     - 1.0 GHz
     - 1.25 GHz
     - Need
   * - ``rst_n`` minimum
     - 64
     - 64 ns
     - 51.2 ns
     - at least 30 ns, three pclk periods
   * - SETTLE
     - 256
     - 256 ns
     - 204.8 ns
     - power-good high this long before the wake goes on. A fall after it sets PG_LOST and
       restarts the wake.
   * - OFF_MIN
     - 1,024
     - 1,024 ns
     - 819.2 ns
     - the regulator drops power-good within this time of the request, or keeps the rail up
   * - power-good lead
     - 8
     - 8 ns
     - 6.4 ns
     - the clamps close within 7 cycles of the fall (one for the pin's bound to the
       synchronizer, 6.1 in all)
   * - CLEAR interval
     - 2\ :sup:`31`
     - 2.1 s
     - 1.7 s
     - snapshots with CLEAR at most this far apart keep every reading exact

The counts that cover clk-side steps (RESET_HOLD, FLUSH, DRAIN) and the APB bound of 16 pclk
cycles need no change, since their steps run on clk and got shorter.


Verification
============

The reference model (``model/guntur_model``) and its tests (model/tests) come before the RTL.
The model compares all three segment widths with a direct CRC over all pairs of SOF and EOF lanes,
with two frames in one word. The testbench tests the eight tiles where they stand in the block,
at the chosen segment width. Its runs are named by their plusargs:

====================  ========================================================================
Run                   Covers
====================  ========================================================================
``test=workload``     peak workload on all ports. Prints ``FIGURE words_per_cycle`` (at least
                      1.0) and ``FIGURE latency_cycles`` (at most 9), and gives the activity
                      for power.
``test=mixes``        channel mixes (OC-768, OC-192, OC-48), both FCS types, all pairs of start
                      and end lanes, two frames in a word
``test=violations``   each case of the violation table, channels disabled mid-frame
``test=passthru``     the bus at exactly 10 cycles, through resets and standby
``test=apb``          registers, errors, snapshots, accesses in the first cycles after
                      ``presetn``
``test=standby``      standby and wake in mid-traffic, power-good lost in every state
``test=resets``       each reset alone and both together at minimum length, in each cycle of a
                      configuration apply and of a snapshot
====================  ========================================================================

On the patched copy of the CLEAR change three runs gain a CLEAR phase, chosen by a further
plusarg, since the bench check takes at most twelve runs:

================================  ==============================================================
Plusargs                          Covers
================================  ==============================================================
``test=apb clear=traffic``        CLEAR snapshots under the peak workload on all eight ports,
                                  with ends and aborts at the capture edge, the sum of readings
                                  against the bench's totals per class, CLEAR at 0 with the
                                  other bits set, back-to-back snapshots and a read right after
                                  one
``test=resets clear=resets``      each reset alone at its minimum length started in each step of
                                  a CLEAR snapshot, and an access in the first cycle after it
                                  ends
``test=standby clear=standby``    a CLEAR snapshot across standby entry and the wake
================================  ==============================================================

Release 1.2's copy adds three phases for clock gating and CLEAR, on three more runs:

============================================  ===================================================
Plusargs                                      Covers
============================================  ===================================================
``test=mixes clear=slow``                     CLEAR snapshots with clk at 35 ns and pclk at 10 ns,
                                              so that a capture follows its request by several
                                              pclk cycles, each followed by a write that carries the
                                              opposite bit 0; the readings against the bench's
                                              counts
``test=violations gate=channels``             eight channels of each port silent for thousands of
                                              cycles, mostly in mid-frame, their configuration
                                              changed while silent, frames continued and started on
                                              them afterwards, and ``rst_n`` after an idle line with
                                              frames open
``test=standby part=settle gate=counters``    CLEAR snapshots on idle ports, two back to back with
                                              the second reading 0, then frames on half the ports
                                              and the readings against the bench's totals
============================================  ===================================================

A scoreboard in each run requires each forwarded SOF to be closed once and checks each
reading against the events counted up to a capture edge inside the access, taken from the last
capture edge that restarted the counters. With CLEAR the sum of the readings must equal the
scoreboard's own totals. Our own scripts add a four-state simulation of the final netlist with
the switched logic forced unknown, the scan shift simulation, flat timing across the two
levels, and the floorplan check.

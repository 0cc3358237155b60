from dataclasses import dataclass, field, replace

from .crc import FCS16, FCS32, LANES, advance, lane_partials, leaf_prefixes, segment_scan, start_constant
from .reset import ResetSync

CHANNELS = 16
LATENCY = 7  # edges from the rx_ sample to the pb_ sample
LENGTH_CEILING = 0xFFFF
BYTE_LANES = (1 << LANES) - 1


@dataclass
class Config:
    """Applied configuration copy, as the clk side holds it."""

    enable: int = 0x0000
    fcs32: int = 0xFFFF
    len_min: int = 0x0004
    len_max: int = 0x2580

    def enabled(self, chan):
        return bool((self.enable >> chan) & 1)

    def uses_fcs32(self, chan):
        return bool((self.fcs32 >> chan) & 1)


@dataclass(frozen=True)
class Word:
    """One line word on the rx_ pins. With valid 0 the other pins still reach the S0 register."""

    data: int = 0
    lane_valid: int = BYTE_LANES
    sof: int = 0
    eof: int = 0
    chan: int = 0
    valid: int = 1


@dataclass(frozen=True)
class Output:
    valid: int = 0
    data: int = 0
    lane_valid: int = 0
    sof: int = 0
    eof: int = 0
    chan: int = 0
    fcs_err: int = 0
    len_err: int = 0
    frame_err: int = 0
    abort: int = 0


@dataclass
class Channel:
    in_frame: bool = False
    residue: int = 0
    length: int = 0
    error: bool = False
    fcs32: bool = False
    flush: bool = True


@dataclass
class Scan:
    """Result of the lane scan of one accepted word."""

    lane_valid: int = 0
    sof: int = 0
    eof: int = 0
    fcs_err: int = 0
    frame_err: int = 0
    lengths: tuple = (0,) * LANES
    cut: bool = False


@dataclass
class Slot:
    """Contents of S0 to S3. valid is the registered rx_valid of S0, accepted and dropped
    are decided on the way into S1."""

    valid: bool = False
    accepted: bool = False
    dropped: bool = False
    data: int = 0
    lane_valid: int = 0
    sof: int = 0
    eof: int = 0
    chan: int = 0
    fcs32: bool = False
    partials: dict = field(default_factory=dict)
    prefix: dict = field(default_factory=dict)
    started: list = field(default_factory=list)
    q: dict = field(default_factory=dict)


@dataclass
class Status:
    """Contents of S4: per-word status before the length limits are applied."""

    valid: bool = False
    abort: bool = False
    data: int = 0
    chan: int = 0
    scan: Scan = field(default_factory=Scan)


def saturate(length):
    return min(length, LENGTH_CEILING)


# LANE SCAN AND FRAME CHECK

def scan_word(channel, word, q, new_fcs32):
    """Runs the lane scan of one accepted word against its channel's state.

    q maps each polynomial to its per-lane Q values. Returns the scan and the channel's
    next state (its flush flag is left to the caller).
    """
    scan = Scan()
    lengths = [0] * LANES
    state = replace(channel)
    open_frame = channel.in_frame
    start = None
    fcs32 = channel.fcs32
    invalid = channel.error

    def close(lane, forced):
        fcs = FCS32 if fcs32 else FCS16
        carried = channel.residue & fcs.mask if start is None else start_constant(fcs, start)
        register = advance(fcs, lane + 1).apply(carried) ^ q[fcs][lane]
        bit = 1 << lane
        scan.eof |= bit
        if register != fcs.residue:
            scan.fcs_err |= bit
        if invalid or forced:
            scan.frame_err |= bit
        if start is None:
            lengths[lane] = saturate(channel.length + lane + 1)
        else:
            lengths[lane] = lane - start + 1

    for lane in range(LANES):
        bit = 1 << lane
        if word.sof & bit:
            if open_frame and start is None:
                scan.cut = True
            elif open_frame:
                close(lane - 1, forced=True)
            open_frame = True
            start = lane
            fcs32 = new_fcs32
            invalid = False
            scan.sof |= bit
        if not open_frame:
            continue
        scan.lane_valid |= bit & word.lane_valid
        if not word.lane_valid & bit:
            invalid = True
        if word.eof & bit:
            close(lane, forced=False)
            open_frame = False

    # write-back
    state.in_frame = open_frame
    if open_frame:
        fcs = FCS32 if fcs32 else FCS16
        carried = channel.residue & fcs.mask if start is None else start_constant(fcs, start)
        state.residue = advance(fcs, LANES).apply(carried) ^ q[fcs][LANES - 1]
        state.length = saturate(channel.length + LANES) if start is None else LANES - start
        state.error = invalid
        state.fcs32 = fcs32
    scan.lengths = tuple(lengths)
    return scan, state


def length_errors(scan, config):
    errors = 0
    for lane in range(LANES):
        if (scan.eof >> lane) & 1:
            length = scan.lengths[lane]
            if length < config.len_min or length > config.len_max:
                errors |= 1 << lane
    return errors


# CYCLE MODEL

class Tile:
    """crc_tile at its clk-domain ports, one call of step() per clk edge.

    config stands for the applied configuration copy as it is before the edge.
    """

    def __init__(self, config=None, segment_bytes=1):
        if segment_bytes not in (1, 2, 4):
            raise ValueError("segment width must be 1, 2 or 4 bytes")
        self.segment_bytes = segment_bytes
        self.config = config if config is not None else Config()

        # always-on
        self.reset_sync = ResetSync()
        self.stop = True
        self.iso = True
        self.clk_en = True
        self.srst = True
        self.pt_valid = 0
        self.pt_data = 0

        # switched
        self.dp_reset = True
        self._clear_datapath()

    def _clear_datapath(self):
        self.s0 = Slot()
        self.s1 = self._lane_partials(Slot(), Config(), False, True)
        self.s2 = self._leaves(self.s1, True)
        self.s3 = self._combine_tree(self.s2, True)
        self.s4 = Status()
        self.s5 = Output()
        self.s6 = Output()
        self.channels = [Channel() for _ in range(CHANNELS)]

    # PORTS

    def outputs(self):
        if self.iso:
            return Output()
        return self.s6

    def clk_reset_n(self, rst_n):
        """The synchronized rst_n as the clk-domain flops see it before the next edge."""
        return self.reset_sync.released(rst_n)

    def step(self, word=None, *, rst_n=1, pwr_stop=0, pwr_iso=0, pwr_clk_en=1, pwr_srst=0,
             pt_in_valid=0, pt_in_data=0):
        released = self.clk_reset_n(rst_n)
        reset_request = not released or self.srst

        # switched region on the gated clock
        if self.clk_en:
            self._advance(word, self.stop, self.dp_reset)
            self.dp_reset = reset_request

        # always-on registers, the pwr_ ones without a reset
        self.stop, self.iso = bool(pwr_stop), bool(pwr_iso)
        self.clk_en, self.srst = bool(pwr_clk_en), bool(pwr_srst)
        self.pt_valid = int(bool(pt_in_valid)) if released else 0
        self.pt_data = pt_in_data
        self.reset_sync.clock(rst_n)
        return self.outputs()

    def passthrough(self):
        return self.pt_valid, self.pt_data

    def run(self, words, tail=LATENCY, **pins):
        """Drives words (None for an idle cycle) and returns pb_ as sampled at each edge.

        The word driven for edge i is seen at pb_ in entry i + LATENCY.
        """
        sampled = []
        for word in list(words) + [None] * tail:
            sampled.append(self.outputs())
            self.step(word, **pins)
        return sampled

    # PIPELINE
    # Every stage works on the values from before the edge. A reset clears the valid,
    # accept and drop flags and the channel flags, and the data keeps moving.

    def _advance(self, word, stop, reset):
        config = self.config
        self.s6 = replace(self.s5, valid=0) if reset else self.s5
        self.s5 = self._frame_check(self.s4, config, reset)
        self.s4 = self._channel_state(self.s3, config, stop, reset)
        self.s3 = self._combine_tree(self.s2, reset)
        self.s2 = self._leaves(self.s1, reset)
        self.s1 = self._lane_partials(self.s0, config, stop, reset)
        self.s0 = self._rx_input(word, reset)

    def _rx_input(self, word, reset):
        if word is None:
            return Slot()
        return Slot(valid=bool(word.valid) and not reset, data=word.data,
                    lane_valid=word.lane_valid, sof=word.sof, eof=word.eof, chan=word.chan)

    def _lane_partials(self, slot, config, stop, reset):
        accepted = slot.valid and not stop and config.enabled(slot.chan)
        dropped = slot.valid and not accepted
        slot = replace(slot, valid=False, accepted=accepted and not reset,
                       dropped=dropped and not reset, fcs32=config.uses_fcs32(slot.chan))
        slot.partials = {fcs: lane_partials(fcs, slot.data) for fcs in (FCS16, FCS32)}
        return slot

    def _leaves(self, slot, reset):
        slot = replace(slot)
        if reset:
            slot.accepted = slot.dropped = False
        prefix = {}
        for fcs in (FCS16, FCS32):
            prefix[fcs], slot.started = leaf_prefixes(fcs, slot.partials[fcs], slot.sof,
                                                      self.segment_bytes)
        slot.prefix = prefix
        return slot

    def _combine_tree(self, slot, reset):
        slot = replace(slot)
        if reset:
            slot.accepted = slot.dropped = False
        slot.q = {fcs: segment_scan(fcs, slot.prefix[fcs], slot.started, self.segment_bytes)
                  for fcs in (FCS16, FCS32)}
        return slot

    def _channel_state(self, slot, config, stop, reset):
        status = Status(data=slot.data)
        if slot.accepted:
            channel = self.channels[slot.chan]
            scan, state = scan_word(channel, slot, slot.q, slot.fcs32)
            state.flush = False
            self.channels[slot.chan] = state
            status = Status(valid=not reset, abort=scan.cut or channel.flush, data=slot.data,
                            chan=slot.chan, scan=scan)
        elif not reset:
            target = self._abort_target(slot, config, stop)
            if target is not None:
                self.channels[target].in_frame = False
                self.channels[target].flush = False
                status = Status(valid=True, abort=True, data=slot.data, chan=target)

        if reset:
            for channel in self.channels:
                channel.in_frame = False
                channel.flush = True
        return status

    def _abort_target(self, slot, config, stop):
        """The channel of an abort-only slot: a dropped word's own channel if it is in frame or
        flush-pending, otherwise the lowest-numbered channel that needs an abort, judged with
        pwr_stop and the enables as they are now."""
        if slot.dropped:
            channel = self.channels[slot.chan]
            if channel.in_frame or channel.flush:
                return slot.chan
        for chan, channel in enumerate(self.channels):
            stranded = channel.in_frame and (stop or not config.enabled(chan))
            if channel.flush or stranded:
                return chan
        return None

    def _frame_check(self, status, config, reset):
        scan = status.scan
        return Output(valid=int(status.valid and not reset), data=status.data,
                      lane_valid=scan.lane_valid, sof=scan.sof, eof=scan.eof, chan=status.chan,
                      fcs_err=scan.fcs_err, len_err=length_errors(scan, config),
                      frame_err=scan.frame_err, abort=int(status.abort))

    # RAIL LOSS

    def lose_rail(self, rng):
        """Fills every switched flop with random values, as after VDD_RX returns."""

        def slot():
            return Slot(valid=rng.random() < 0.5, accepted=rng.random() < 0.5,
                        dropped=rng.random() < 0.5, data=rng.getrandbits(64),
                        lane_valid=rng.getrandbits(8), sof=rng.getrandbits(8),
                        eof=rng.getrandbits(8), chan=rng.getrandbits(4),
                        fcs32=rng.random() < 0.5)

        def output():
            return Output(valid=rng.getrandbits(1), data=rng.getrandbits(64),
                          lane_valid=rng.getrandbits(8), sof=rng.getrandbits(8),
                          eof=rng.getrandbits(8), chan=rng.getrandbits(4),
                          fcs_err=rng.getrandbits(8), len_err=rng.getrandbits(8),
                          frame_err=rng.getrandbits(8), abort=rng.getrandbits(1))

        def filled(stage):
            return replace(stage, accepted=rng.random() < 0.5, dropped=rng.random() < 0.5)

        config = Config(enable=rng.getrandbits(16), fcs32=rng.getrandbits(16))
        self.dp_reset = rng.random() < 0.5
        self.s0 = slot()
        self.s1 = filled(self._lane_partials(slot(), config, False, False))
        self.s2 = filled(self._leaves(self._lane_partials(slot(), config, False, False), False))
        self.s3 = filled(self._combine_tree(
            self._leaves(self._lane_partials(slot(), config, False, False), False), False))
        self.s4 = Status(valid=rng.random() < 0.5, abort=rng.random() < 0.5,
                         data=rng.getrandbits(64), chan=rng.getrandbits(4),
                         scan=Scan(lane_valid=rng.getrandbits(8), sof=rng.getrandbits(8),
                                   eof=rng.getrandbits(8), fcs_err=rng.getrandbits(8),
                                   frame_err=rng.getrandbits(8),
                                   lengths=tuple(rng.getrandbits(16) for _ in range(LANES))))
        self.s5 = output()
        self.s6 = output()
        self.channels = [Channel(in_frame=rng.random() < 0.5, residue=rng.getrandbits(32),
                                 length=rng.getrandbits(16), error=rng.random() < 0.5,
                                 fcs32=rng.random() < 0.5, flush=rng.random() < 0.5)
                         for _ in range(CHANNELS)]


def running_tile(config, segment_bytes=1, cycles=40):
    """A tile taken out of reset with the power pins active and its flush sent."""
    tile = Tile(config, segment_bytes)
    for _ in range(cycles):
        tile.step()
    return tile

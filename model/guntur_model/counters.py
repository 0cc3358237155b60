from .crc import LANES
from .tile import CHANNELS

COUNTER_MASK = 0xFFFFFFFF
NAMES = ("good", "fcs_err", "len_err", "frame_err", "aborted")


def zero_counts():
    return dict.fromkeys(NAMES, 0)


class PortCounters:
    """crc_port_counters: events of one port's pb_ outputs, after the clamps.

    A snapshot has two halves, as in the handshake: capture() is the clk side's capture edge,
    which loads the hold register, and complete() copies the hold register into the readable
    copies on the pclk side. A snapshot cut by a reset is written as the halves that happen.
    """

    def __init__(self):
        self.hold = zero_counts()  # no reset
        self.reset()

    def reset(self):
        self.clk_reset()
        self.pclk_reset()

    def clk_reset(self):
        """rst_n: the counters and their open-frame view."""
        self.counts = zero_counts()
        self.open = [False] * CHANNELS

    def pclk_reset(self):
        """presetn: the readable copies."""
        self.copies = zero_counts()

    def _count(self, name):
        self.counts[name] = (self.counts[name] + 1) & COUNTER_MASK

    def update(self, output):
        if not output.valid:
            return
        chan = output.chan

        # abort of the frame open before the word
        if output.abort and self.open[chan]:
            self._count("aborted")
        if output.abort:
            self.open[chan] = False

        # lanes in order
        for lane in range(LANES):
            bit = 1 << lane
            if output.sof & bit:
                self.open[chan] = True
            if output.eof & bit:
                if output.frame_err & bit:
                    self._count("frame_err")
                elif output.len_err & bit:
                    self._count("len_err")
                elif output.fcs_err & bit:
                    self._count("fcs_err")
                else:
                    self._count("good")
                self.open[chan] = False

    def open_frames(self):
        return sum(open_frame << chan for chan, open_frame in enumerate(self.open))

    def capture(self, clear=False, output=None):
        """The capture edge. output is the pb_ word counted at that edge, which is never in the
        hold register. With clear the counters restart from that word's events, while the
        open-frame view runs on."""
        self.hold = dict(self.counts)
        if clear:
            self.counts = zero_counts()
        if output is not None:
            self.update(output)
        return dict(self.hold)

    def complete(self):
        self.copies = dict(self.hold)
        return dict(self.copies)

    def snapshot(self, clear=False, output=None):
        self.capture(clear, output)
        return self.complete()

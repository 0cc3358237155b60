import random

import pytest

from guntur_model.counters import COUNTER_MASK, NAMES, PortCounters, zero_counts
from guntur_model.sequencer import State
from guntur_model.tile import Output
from test_port import Board


def event(chan=0, **fields):
    return Output(valid=1, chan=chan, **fields)


def counted(*outputs):
    counters = PortCounters()
    for output in outputs:
        counters.update(output)
    return counters


def counts(**values):
    return {**zero_counts(), **values}


def test_clear_at_zero_leaves_counters_running():
    counters = counted(event(sof=0x01, eof=0x02), event(chan=1, sof=0x01))
    reading = counters.snapshot(clear=False, output=event(chan=1, abort=1))
    assert reading == counts(good=1)
    assert counters.counts == counts(good=1, aborted=1)

    counters.update(event(sof=0x01, eof=0x01, fcs_err=0x01))
    assert counters.snapshot() == counts(good=1, fcs_err=1, aborted=1)
    assert counters.counts == counts(good=1, fcs_err=1, aborted=1)


def test_clear_restarts_counters():
    counters = counted(
        event(sof=0x01, eof=0x02),
        event(sof=0x01, eof=0x02, len_err=0x02),
        event(chan=7, sof=0x04),
    )
    assert counters.snapshot(clear=True) == counts(good=1, len_err=1)
    assert counters.counts == zero_counts()
    assert counters.copies == counts(good=1, len_err=1)
    assert counters.open_frames() == 1 << 7

    # a CLEAR snapshot right after another
    counters.update(event(sof=0x01, eof=0x01, frame_err=0x01))
    assert counters.snapshot(clear=False) == counts(frame_err=1)
    assert counters.snapshot(clear=True) == counts(frame_err=1)
    assert counters.snapshot(clear=True) == zero_counts()


def test_end_and_abort_in_capture_word_count_after_it():
    counters = counted(event(chan=2, sof=0x10), event(chan=3, sof=0x01, eof=0x08))
    capture_word = event(chan=2, abort=1, sof=0x02, eof=0x20, fcs_err=0x20)
    assert counters.snapshot(clear=True, output=capture_word) == counts(good=1)
    assert counters.counts == counts(fcs_err=1, aborted=1)


def test_two_ends_and_an_abort_in_capture_word():
    counters = counted(event(chan=4, sof=0x10), event(chan=9, sof=0x01, eof=0x01))
    capture_word = event(chan=4, abort=1, sof=0x11, eof=0x88, len_err=0x80)
    assert counters.snapshot(clear=True, output=capture_word) == counts(good=1)
    assert counters.counts == counts(good=1, len_err=1, aborted=1)
    assert counters.open_frames() == 0


def test_abort_of_frame_opened_before_capture_counts_after_it():
    counters = counted(event(chan=5, sof=0x40), event(chan=6, sof=0x01))
    assert counters.snapshot(clear=True, output=event(chan=6, eof=0x01)) == zero_counts()
    counters.update(event(chan=5, abort=1))
    assert counters.counts == counts(good=1, aborted=1)
    assert counters.snapshot(clear=True) == counts(good=1, aborted=1)


def random_output(rng):
    if rng.random() < 0.1:
        return Output(data=rng.getrandbits(64))

    # lanes set with probability 1/4, on four channels so that aborts often find a frame
    def lanes():
        return rng.getrandbits(8) & rng.getrandbits(8)

    return event(chan=rng.randrange(4), sof=lanes(), eof=lanes(), fcs_err=lanes(), len_err=lanes(),
                 frame_err=lanes(), abort=int(rng.random() < 0.3))


def test_readings_sum_to_totals():
    rng = random.Random(20)
    start = COUNTER_MASK - 500
    counters, reference = PortCounters(), PortCounters()
    counters.counts = dict.fromkeys(NAMES, start)
    reference.counts = dict.fromkeys(NAMES, start)
    readings = []

    for _ in range(20000):
        output = random_output(rng)
        reference.update(output)
        if rng.random() < 0.02:
            clear = rng.random() < 0.7
            reading = counters.snapshot(clear=clear, output=output)
            if clear:
                readings.append(reading)
        else:
            counters.update(output)

    # every class wraps once in the reference
    assert len(readings) > 200
    assert all(reference.counts[name] < start for name in NAMES)
    for name in NAMES:
        total = sum(reading[name] for reading in readings) + counters.counts[name]
        assert total & COUNTER_MASK == reference.counts[name]
    assert counters.open == reference.open


@pytest.mark.parametrize("capture_before_reset", [False, True])
def test_rst_n_during_clear_snapshot(capture_before_reset):
    counters = counted(event(sof=0x01, eof=0x02), event(chan=1, sof=0x01))
    completed = counters.snapshot(clear=True)
    counters.update(event(sof=0x01, eof=0x02, fcs_err=0x02))

    # cut by rst_n, and the access ends with pslverr
    if capture_before_reset:
        assert counters.capture(clear=True, output=event(sof=0x01, eof=0x01)) == counts(fcs_err=1)
        counters.update(event(sof=0x01, eof=0x01, frame_err=0x01))
    counters.clk_reset()
    assert counters.counts == zero_counts()
    assert counters.copies == completed

    # request still high at the first edge out of reset, then a flush abort
    assert counters.capture(clear=True) == zero_counts()
    counters.update(event(chan=1, abort=1))
    counters.update(event(sof=0x01, eof=0x01))
    assert counters.copies == completed
    assert counters.snapshot(clear=True) == counts(good=1)


@pytest.mark.parametrize("request_seen", [False, True])
def test_presetn_during_clear_snapshot(request_seen):
    counters = counted(event(sof=0x01, eof=0x02))
    counters.snapshot()
    counters.update(event(sof=0x01, eof=0x02, len_err=0x02))

    # access abandoned
    counters.pclk_reset()
    if request_seen:
        counters.capture(clear=True, output=event(sof=0x01, eof=0x01, fcs_err=0x01))
        expected = counts(fcs_err=1)
    else:
        counters.update(event(sof=0x01, eof=0x01, fcs_err=0x01))
        expected = counts(good=1, fcs_err=1, len_err=1)
    assert counters.copies == zero_counts()
    assert counters.counts == expected
    assert counters.snapshot(clear=True) == expected


class ClearingCounters:
    """Counters fed from pb_ with a CLEAR snapshot at random words, beside a reference that
    is never restarted."""

    def __init__(self, rng):
        self.rng = rng
        self.counters = PortCounters()
        self.reference = PortCounters()
        self.last_capture = zero_counts()
        self.readings = []
        self.capture_aborts = 0

    def update(self, output):
        chance = 0.5 if output.abort else 0.02
        if self.rng.random() < chance:
            reading = self.counters.snapshot(clear=True, output=output)
            interval = {name: self.reference.counts[name] - self.last_capture[name] for name in NAMES}
            assert reading == interval
            self.last_capture = dict(self.reference.counts)
            self.readings.append(reading)
            self.capture_aborts += self.counters.counts["aborted"]
        else:
            self.counters.update(output)
        self.reference.update(output)

    @property
    def counts(self):
        return {name: sum(reading[name] for reading in self.readings) + self.counters.counts[name]
                for name in NAMES}

    def open_frames(self):
        return self.counters.open_frames()


@pytest.mark.parametrize("seed", [1, 2])
def test_clear_snapshots_across_standby_and_wake(seed):
    board = Board(seed)
    clearing = ClearingCounters(random.Random(seed))
    board.counters = clearing
    board.run_until(State.ACTIVE)
    board.run(120 + seed)

    # standby entry, whose aborts close every open frame
    board.regulator_off()
    entry_aborts = clearing.reference.counts["aborted"]
    assert entry_aborts > 0
    board.run(50)
    board.good = 1
    board.run_until(State.ACTIVE)
    assert clearing.reference.counts["aborted"] == entry_aborts
    board.run(150)

    # power-good loss, after which the flush of the wake closes the frames left open
    board.drop_good()
    board.run(300)
    assert any(board.open)
    board.good = 1
    board.run_until(State.ACTIVE)
    assert not any(board.open)
    assert clearing.reference.counts["aborted"] > entry_aborts
    board.run(150)

    board.finish()
    assert clearing.counts == clearing.reference.counts
    assert clearing.capture_aborts > 0

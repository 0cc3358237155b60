import pytest

from guntur_model.counters import COUNTER_MASK, PortCounters
from guntur_model.tile import Output


def event(chan=0, **fields):
    return Output(valid=1, chan=chan, **fields)


def counted(*outputs):
    counters = PortCounters()
    for output in outputs:
        counters.update(output)
    return counters


@pytest.mark.parametrize("fields, name", [
    (dict(frame_err=0x08, len_err=0x08, fcs_err=0x08), "frame_err"),
    (dict(frame_err=0x08), "frame_err"),
    (dict(len_err=0x08, fcs_err=0x08), "len_err"),
    (dict(fcs_err=0x08), "fcs_err"),
    (dict(), "good"),
    (dict(fcs_err=0x04, len_err=0x04, frame_err=0x04), "good"),
])
def test_end_lane_classification(fields, name):
    counters = counted(event(sof=0x01), event(eof=0x08, **fields))
    assert counters.counts == {**dict.fromkeys(counters.counts, 0), name: 1}


def test_two_ends_and_an_abort_in_one_word():
    counters = counted(
        event(chan=4, sof=0x10),
        event(chan=4, abort=1, sof=0x11, eof=0x88, fcs_err=0x80),
    )
    assert counters.counts == dict(good=1, fcs_err=1, len_err=0, frame_err=0, aborted=1)
    assert counters.open_frames() == 0


def test_abort_counts_only_an_open_frame():
    counters = counted(
        event(chan=3, abort=1),
        event(chan=3, sof=0x04),
        event(chan=3, abort=1),
        event(chan=3, abort=1),
        event(chan=5, abort=1, sof=0x01),
    )
    assert counters.counts["aborted"] == 1
    assert counters.open_frames() == 1 << 5


def test_open_frame_view():
    counters = counted(
        event(chan=0, sof=0x80),
        event(chan=1, sof=0x01, eof=0x01),
        event(chan=2, sof=0x01, eof=0x08, frame_err=0x08),
        event(chan=2, sof=0x10),
        event(chan=15, sof=0x01),
        event(chan=15, eof=0x02),
    )
    assert counters.open_frames() == 0b101
    counters.update(event(chan=0, abort=1))
    assert counters.open_frames() == 0b100
    assert counters.counts["aborted"] == 1


def test_idle_and_clamped_outputs_are_not_counted():
    counters = counted(Output(eof=0xFF, sof=0xFF, abort=1), Output())
    assert counters.counts == dict.fromkeys(counters.counts, 0)
    assert counters.open_frames() == 0


def test_counters_wrap():
    counters = PortCounters()
    counters.counts["good"] = COUNTER_MASK
    counters.update(event(sof=0x01, eof=0x02))
    assert counters.counts["good"] == 0


def test_snapshot_holds_all_five():
    counters = counted(event(sof=0x01, eof=0x80))
    held = counters.snapshot()
    counters.update(event(sof=0x01, eof=0x80, fcs_err=0x80))
    assert held == dict(good=1, fcs_err=0, len_err=0, frame_err=0, aborted=0)
    assert counters.copies == held
    assert counters.snapshot()["fcs_err"] == 1

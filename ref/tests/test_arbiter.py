# ============================================================================
# test_arbiter.py : arbiter decisions worked by hand
# ============================================================================

from lobref.arbiter import HEADER, MESSAGE, Entry, SegmentArbiter

PAYLOAD = (1, 0, 0, 1, 0, 1)
SEQ_MASK = (1 << 64) - 1


def line(index, datagrams):
    entries = []
    for time, seq, count in datagrams:
        entries.append(Entry(time, HEADER, seq, count, None, time, index))
        for offset in range(count):
            entries.append(Entry(time + 256 * (offset + 1), MESSAGE, seq + offset, 0, PAYLOAD,
                                 time + 256 * (offset + 1), index))
    return entries


def run(a, b, timeout=1e9, fifo=256, down=((), ()), resets=()):
    arbiter = SegmentArbiter(0, [line(0, a), line(1, b)], [list(down[0]), list(down[1])],
                             list(resets), lambda time: timeout, 0.0, fifo)
    arbiter.run()
    return arbiter


def stream(arbiter):
    return [(item.kind, item.seq, item.line, item.reason) for item in arbiter.items]


def test_first_copy_wins():
    arbiter = run([(0, 1, 3)], [(100, 1, 3)])
    assert stream(arbiter) == [("msg", 1, 0, None), ("msg", 2, 0, None), ("msg", 3, 0, None)]
    assert len(arbiter.counts["duplicates"]) == 3
    arbiter = run([(100, 1, 3)], [(0, 1, 3)])
    assert [item.line for item in arbiter.items] == [1, 1, 1]
    arbiter = run([(0, 1, 2)], [(0, 1, 2)])
    assert [item.line for item in arbiter.items] == [0, 0]


def test_hole_filled_by_other_line():
    # A misses 4..6, B carries them 1 us after A's 7 arrives
    arbiter = run([(0, 1, 3), (2000, 7, 3)], [(500, 1, 3), (3000, 4, 3), (4000, 7, 3)])
    assert [item.seq for item in arbiter.items] == list(range(1, 10))
    assert [item.line for item in arbiter.items] == [0, 0, 0, 1, 1, 1, 0, 0, 0]
    assert not arbiter.counts["gaps"]
    seven = arbiter.items[6]
    assert seven.avail == 2256 and seven.fwd == 3768


def test_gap_when_both_lines_miss():
    arbiter = run([(0, 1, 3), (2000, 7, 3)], [(300, 1, 3), (2300, 7, 3)])
    assert stream(arbiter)[3] == ("gap", 6, None, "both")
    assert [item.seq for item in arbiter.items[4:]] == [7, 8, 9]
    assert arbiter.items[3].fwd == 2556
    assert len(arbiter.counts["gaps"]) == 1 and not arbiter.counts["skew_gaps"]


def test_gap_marker_carries_last_missing():
    arbiter = run([(0, 10, 2), (2000, 20, 1)], [(300, 10, 2), (2300, 15, 1), (2600, 20, 1)])
    assert stream(arbiter) == [("msg", 10, 0, None), ("msg", 11, 0, None),
                               ("gap", 14, None, "both"), ("msg", 15, 1, None),
                               ("gap", 19, None, "both"), ("msg", 20, 0, None)]


def test_fifo_full_gap():
    # eight entries fill A's FIFO long before B's late copy of 3 and 4
    arbiter = run([(0, 1, 2), (1000, 5, 10)], [(100, 1, 2), (50000, 3, 2)], fifo=8)
    assert stream(arbiter)[2] == ("gap", 4, None, "skew")
    assert arbiter.items[2].fwd == 1000 + 256 * 8
    assert [item.seq for item in arbiter.items[3:]] == list(range(5, 15))
    assert len(arbiter.counts["skew_gaps"]) == 1
    assert len(arbiter.counts["duplicates"]) == 4


def test_other_line_down():
    arbiter = run([(0, 1, 3), (2000, 7, 3)], [(100, 1, 3)], down=((), ((1000, float("inf")),)))
    assert stream(arbiter)[3] == ("gap", 6, None, "down")
    assert arbiter.items[3].fwd == 2256


def test_line_timeout():
    # B's FIFO empty since 868 ns; a 1 us timeout has expired when A waits
    arbiter = run([(0, 1, 3), (2000, 7, 3)], [(100, 1, 3)], timeout=1000)
    assert stream(arbiter)[3] == ("gap", 6, None, "down")
    assert arbiter.items[3].fwd == 2256
    # with a 5 us timeout A waits until B's FIFO has been empty that long,
    # counted from B's last copy at 868 ns
    arbiter = run([(0, 1, 3), (2000, 7, 3)], [(100, 1, 3)], timeout=5000)
    assert stream(arbiter)[3] == ("gap", 6, None, "down")
    assert abs(arbiter.items[3].fwd - 5868) < 1


def test_restart_latch():
    # A steps back at 2 us, B is held until its own step
    a = [(0, 100, 3), (1000, 103, 3), (2000, 0, 3)]
    b = [(300, 100, 3), (1300, 103, 3), (2300, 0, 3)]
    arbiter = run(a, b)
    assert [item.seq for item in arbiter.items] == [100, 101, 102, 103, 104, 105, SEQ_MASK, 0, 1, 2]
    assert stream(arbiter)[6] == ("gap", SEQ_MASK, None, "restart")
    assert len(arbiter.counts["resequences"]) == 1
    assert len(arbiter.counts["gaps"]) == 1
    assert arbiter.items[7].line == 0


def test_restart_seen_late_on_lagging_line():
    # B owes the restart that A showed first, so its old numbers are dropped
    a = [(0, 4998, 2), (300, 5000, 2), (1000, 0, 2), (2000, 2, 2)]
    b = [(500, 4998, 2), (5000, 5000, 2), (6000, 0, 2), (7000, 2, 2)]
    arbiter = run(a, b)
    assert [item.seq for item in arbiter.items] == [4998, 4999, 5000, 5001, SEQ_MASK, 0, 1, 2, 3]
    assert len(arbiter.counts["resequences"]) == 1
    assert len(arbiter.counts["duplicates"]) == 8


def test_backstop_without_a_step():
    # Line A is down from 3 us to 20 us with its last end at 10, line B runs
    # on to 30 and dies. A returns in a new numbering from 15, which shows no
    # step, so its copies are dropped until the backstop after 12 us.
    a = [(0, 0, 10)] + [(21000 + 10000 * k, 15 + 5 * k, 5) for k in range(3)]
    b = [(100, 0, 10), (4000, 10, 20)]
    down = (((3000, 20000),), ((10000, float("inf")),))
    arbiter = run(a, b, timeout=12000, down=down)
    assert [item.seq for item in arbiter.items[:30]] == list(range(30))
    assert stream(arbiter)[30] == ("gap", 24, None, "backstop")
    assert arbiter.items[30].fwd == 41256
    assert [item.seq for item in arbiter.items[31:]] == [25, 26, 27, 28, 29]
    assert len(arbiter.counts["resequences"]) == 1
    assert len(arbiter.counts["duplicates"]) == 10 + 10


def test_hold_ends_after_the_line_timeout():
    # B misses the restart's step because it is down across it, so its hold
    # ends after the timeout and its last end is cleared
    a = [(0, 100, 3), (1000, 0, 3), (3000, 3, 3)]
    b = [(300, 100, 3), (20000, 6, 3)]
    down = ((), ((600, 15000),))
    arbiter = run(a, b, timeout=5000, down=down)
    assert [item.seq for item in arbiter.items] == [100, 101, 102, SEQ_MASK, 0, 1, 2, 3, 4, 5,
                                                    6, 7, 8]
    assert [item.line for item in arbiter.items[-3:]] == [1, 1, 1]
    assert len(arbiter.counts["resequences"]) == 1


def test_silent_live_line_stops_no_resequence():
    # B lags by far more than the timeout while A sends only empty datagrams
    a = [(0, 1, 3)] + [(4000 + 4000 * k, 4, 0) for k in range(10)]
    b = [(30000, 1, 3)]
    arbiter = run(a, b, timeout=12000)
    assert [item.seq for item in arbiter.items] == [1, 2, 3]


def test_book_reset_resynchronizes():
    a = [(0, 1, 3), (5000, 40, 2)]
    b = [(100, 1, 3), (4900, 40, 2)]
    arbiter = run(a, b, resets=((2000, 3000),))
    assert [(item.kind, item.seq) for item in arbiter.items] == [
        ("msg", 1), ("msg", 2), ("msg", 3), ("reset", None), ("msg", 40), ("msg", 41)]
    assert arbiter.items[4].line == 1

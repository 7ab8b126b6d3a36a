# ============================================================================
# test_recovery.py : recovery class of the segment stream by hand
# ============================================================================

import pytest

from lobref import formats as F
from lobref.check import Checker, classify
from lobref.session import parse_session, parse_trace
from synth import hole_builder, ideal_trace

NS = 1000
GRADE8 = 18 * 1e6 / 93.75
GRADE7 = 18 * 1e6 * 3 / 250


def messages(*times_ns):
    return [("msg", time * NS) for time in times_ns]


def flags(entries, service=GRADE8):
    return [flag for flag, _, _ in classify(entries, service)]


def test_service_times():
    assert GRADE8 == pytest.approx(192 * NS)
    assert GRADE7 == pytest.approx(216 * NS)


def test_line_rate_never_queues():
    assert flags(messages(0, 256, 512, 768)) == [False] * 4
    assert flags(messages(0, 256, 512, 768), GRADE7) == [False] * 4


def test_fast_arrivals_without_a_hole_stay_main():
    # queued behind each other, but nothing waited
    assert flags(messages(0, 100, 200, 300)) == [False] * 4


def test_backlog_of_three_on_grade_8():
    # The hole (second entry) fills at 3,000 ns and releases two waiting
    # messages, so k = 3. Following message j is delayed 18 * 2 - 6 * j
    # cycles, 320, 256, 192, 128 and 64 ns, and the sixth is not delayed.
    entries = messages(0, 3000, 1000, 1256, 3256, 3512, 3768, 4024, 4280, 4536)
    classes = classify(entries, GRADE8)
    assert [flag for flag, _, _ in classes] == [False, False, True, True] + [True] * 5 + [False]
    delays = [(start - time) / NS for (_, time), (_, start, _) in zip(entries[4:], classes[4:])]
    assert delays == pytest.approx([320, 256, 192, 128, 64, 0])
    assert classes[2][2] == 3000 * NS


def test_backlog_of_three_on_grade_7():
    # 3 1/3 spare cycles a message: following message j is delayed
    # 2 * 216 - 40 j ns, 392 ns down to 32 ns, so 10 following messages are
    # delayed and the eleventh, 8 ns ahead of its start, is not
    entries = messages(0, 3000, 1000, 1256, *[3000 + 256 * j for j in range(1, 20)])
    classes = classify(entries, GRADE7)
    assert [flag for flag, _, _ in classes][:4] == [False, False, True, True]
    assert [flag for flag, _, _ in classes][4:] == [True] * 10 + [False] * 9
    delays = [(start - time) / NS for (_, time), (_, start, _) in zip(entries[4:14], classes[4:14])]
    assert delays == pytest.approx([432 - 40 * j for j in range(1, 11)])


def test_gap_releases_the_waiting_messages():
    # line B down: the gap is declared at 9,000 ns, after both messages
    # arrived, and the next message finds the queue free again
    entries = [("msg", 0), ("gap", 9000 * NS)] + messages(1000, 1256, 9800)
    assert flags(entries) == [False, False, True, True, False]


def test_gap_declared_on_arrival_is_main():
    entries = [("msg", 0), ("gap", 1000 * NS)] + messages(1000, 1256)
    assert flags(entries) == [False, False, False, False]


def test_table_commit_inside_a_backlog_extends_it():
    # without the commit the message at 3,700 ns starts on arrival
    plain = messages(0, 3000, 1000, 3300)
    assert flags(plain + messages(3700)) == [False, False, True, True, False]
    with_commit = plain + [("clear", None)] + messages(3700)
    assert flags(with_commit) == [False, False, True, True, True, True]


def test_reset_ends_the_backlog():
    entries = messages(0, 3000, 1000) + [("reset", None)] + messages(1100, 1356)
    assert flags(entries) == [False, False, True, False, False, False]


def test_untimed_message_keeps_its_place():
    entries = messages(0, 3000, 1000) + [("msg", None)] + messages(3300)
    assert flags(entries) == [False, False, True, True, True]


# ============================================================================
# Drain against the budget, on traces of an ideal device
# ============================================================================

@pytest.fixture(scope="module")
def hole_session():
    return hole_builder().finish()


def check_hole(text, device_mhz):
    trace, _ = ideal_trace(text, book_mhz=device_mhz)
    checker = Checker(parse_session(text), parse_trace(trace), F.SLOTS_DEFAULT, 93.75)
    return checker, checker.run()


def test_drain_at_the_budget_passes(hole_session):
    checker, result = check_hole(hole_session, 93.75)
    assert result.failed == 0
    assert 5 <= checker.latency_count[1] < 45
    assert checker.latency_max[0] < 600
    (_, _, waited, _, budget), = checker.backlogs
    # about 3 us of waiting at one message every 256 ns, and the budget
    # drains k released messages in (k - 1) * 768 ns
    assert 8 <= waited <= 12
    assert budget == pytest.approx(waited * 0.768, abs=0.5)


def test_drain_slower_than_the_budget_fails(hole_session):
    # 18 cycles at 84.375 MHz is 213 ns, still below 256 ns, so only the
    # backlog is late: 43 ns of spare a message where the budget has 64
    checker, result = check_hole(hole_session, 84.375)
    assert result.failed == 2
    assert checker.over_limit > 0
    assert checker.recovery_over > 0
    assert any("above 600 ns in the main histogram" in text for text in result.messages)


def test_recovery_limit_adds_the_budget_wait():
    from lobref.check import recovery_limit_ns
    # a message that waited 2 us in the budget queue may take 2.6 us
    assert recovery_limit_ns(1_000_000, 3_000_000) == pytest.approx(2600.0)
    # no wait in the budget queue leaves the plain limit
    assert recovery_limit_ns(3_000_000, 3_000_000) == pytest.approx(600.0)


def test_recovery_messages_within_their_limit(hole_session):
    checker, result = check_hole(hole_session, 93.75)
    assert checker.recovery_over == 0


def test_stalled_recovery_fails(hole_session):
    # the ideal device at a slower clock falls behind the budget queue
    checker, result = check_hole(hole_session, 80.0)
    assert checker.recovery_over > 0
    assert any("recovery messages above their limit" in text for text in result.messages)


# ============================================================================
# Hold behind a backlog
# ============================================================================

def test_hold_bound_by_ladders():
    from lobref.monitor import backlog_hold_limit
    # landing 16 cycles with the 12-cycle round trip: one ladder waits for
    # its own search (2 + 18) and landing, more wait behind two refills
    assert backlog_hold_limit(1) == 37
    assert backlog_hold_limit(2) == 55
    assert backlog_hold_limit(26) == 55
    # a round trip of 9 leaves the searches longer than the landings
    assert backlog_hold_limit(1, round_trip=9) == 34
    assert backlog_hold_limit(3, round_trip=9) == 19 + 19 + 13 + 1


def held_recovery_trace(text, cycles):
    """Ideal trace with a hold on the bid engine before its first command of
    the recovery histogram."""
    trace, _ = ideal_trace(text)
    checker = Checker(parse_session(text), parse_trace(trace), F.SLOTS_DEFAULT, 93.75)
    checker.run()
    index = min(index for index, flag in checker.recovery_flags[0].items() if flag)
    end = checker.alignments[0].matched[index][6]
    lines = trace.splitlines()
    at = lines.index(next(line for line in lines if line.startswith("cmd 0 ") and line.endswith(" %d" % end)))
    lines.insert(at, "hold 0 %d %d" % (cycles, end - 1000))
    return "\n".join(lines) + "\n"


@pytest.mark.parametrize("cycles, failed", [(37, 0), (38, 1)])
def test_recovery_hold_against_its_bound(hole_session, cycles, failed):
    trace = held_recovery_trace(hole_session, cycles)
    checker = Checker(parse_session(hole_session), parse_trace(trace), F.SLOTS_DEFAULT, 93.75)
    result = checker.run()
    assert result.failed == failed
    assert checker.backlog_worst[0].hold == cycles
    assert checker.backlog_worst[0].ladders == 1
    if failed:
        assert "held 38 book cycles behind a backlog of 1 ladders, above the bound of 37" in result.messages[0]

# ============================================================================
# test_figures.py : rates, recenter holds and FIFO levels from the trace
# ============================================================================

import io

import pytest

from lobref.check import main as check_main
from lobref.figures import (FIFO_LIMIT, RECENTER_LIMIT_NS, RecenterHolds, fifo_failures,
                            line_rates)
from lobref.session import parse_trace
from test_checker import case  # noqa: F401

PERIOD_PS = 1e6 / 93.75


def full_frames(count, start=0):
    """msg times of back-to-back full frames on one line"""
    return [start + frame * 12176000 + index * 256000 for frame in range(count) for index in range(45)]


# ============================================================================
# Rates
# ============================================================================

def test_full_frames_give_the_line_rate():
    run, sustained, datagram = line_rates(full_frames(100))
    assert datagram == pytest.approx(1e12 / 256000)
    assert sustained == pytest.approx(45e12 / 12176000, rel=0.001)
    assert run == pytest.approx(sustained, rel=0.01)


def test_sustained_rate_takes_the_busiest_millisecond():
    times = full_frames(5) + full_frames(100, start=5 * 12176000 + 2000000000)
    run, sustained, _ = line_rates(times)
    assert sustained == pytest.approx(45e12 / 12176000, rel=0.001)
    assert run < 0.5 * sustained


def test_spaced_frames_split_datagrams():
    times = [frame * 20000000 + index * 300000 for frame in range(4) for index in range(10)]
    _, _, datagram = line_rates(times)
    assert datagram == pytest.approx(1e12 / 300000)
    gapped = [frame * 20000000 + index * 500000 for frame in range(4) for index in range(10)]
    assert line_rates(gapped)[2] == 0.0


def test_one_message_has_no_rate():
    assert line_rates([1000]) is None


# ============================================================================
# Recenter holds
# ============================================================================

def trace_of(lines):
    return parse_trace("\n".join(lines + ["end 900000000"]))


def commands(engine, slots, start=1000000, spacing=300000):
    return ["cmd %d 1 1 %d %d 6 %d" % (engine, 10 + number, slot, start + number * spacing)
            for number, slot in enumerate(slots)]


def test_recenter_own_hold_and_its_stall():
    lines = commands(0, [3, 3]) + ["recenter 0 3 6 %d" % (1000000 - PERIOD_PS),
                                   "stall 0 3 4 1100000"]
    holds = RecenterHolds(trace_of(lines), PERIOD_PS)
    assert len(holds.holds) == 1 and not holds.other and not holds.unowned
    assert holds.longest() == pytest.approx(10 * PERIOD_PS / 1000)
    assert holds.failures() == []


def test_recenter_holding_another_ladder_fails():
    lines = commands(1, [3, 5]) + ["recenter 1 3 6 %d" % (1000000 - PERIOD_PS),
                                   "stall 1 5 2 1100000"]
    holds = RecenterHolds(trace_of(lines), PERIOD_PS)
    assert len(holds.other) == 1
    assert "held ladder 5" in holds.failures()[0]


def test_recenter_above_the_limit_fails():
    cycles = int(RECENTER_LIMIT_NS * 1000 / PERIOD_PS) + 1
    lines = commands(2, [7]) + ["recenter 2 7 %d %d" % (cycles, 1000000 - PERIOD_PS)]
    failures = RecenterHolds(trace_of(lines), PERIOD_PS).failures()
    assert len(failures) == 1 and "above 5000 ns" in failures[0]
    at_limit = commands(2, [7]) + ["recenter 2 7 %d %d" % (cycles - 1, 1000000 - PERIOD_PS)]
    assert RecenterHolds(trace_of(at_limit), PERIOD_PS).failures() == []


def test_stall_after_a_later_command_is_not_the_recenters():
    lines = commands(0, [3, 4, 5]) + ["recenter 0 3 6 %d" % (1000000 - PERIOD_PS),
                                      "stall 0 5 2 1400000"]
    holds = RecenterHolds(trace_of(lines), PERIOD_PS)
    assert not holds.other and len(holds.unowned) == 1
    assert "no stated cause" in holds.failures()[0]


# ============================================================================
# Line FIFO levels
# ============================================================================

def test_fifo_full_mark_fails_unless_the_model_fills_it():
    lines = ["msg 0 1 1000", "msg 1 1 2000", "fifo 0 %d 3000" % (FIFO_LIMIT - 1),
             "fifo 1 %d 4000" % FIFO_LIMIT]
    trace = trace_of(lines)
    assert fifo_failures(trace, [FIFO_LIMIT - 1, FIFO_LIMIT, 0, 0], [False, False]) == [
        "line 1 FIFO reached 272 entries, the full mark is 272"]
    assert fifo_failures(trace, [FIFO_LIMIT - 1, FIFO_LIMIT, 0, 0], [True, False]) == []


def test_line_without_fifo_level_fails():
    trace = trace_of(["msg 2 1 1000"])
    assert fifo_failures(trace, [0, 0, 0, 0], [False, False]) == [
        "line 2 carried messages and traced no FIFO level"]


# ============================================================================
# Through the checker
# ============================================================================

def check(case, extra, drop=None):
    folder, session_path, trace = case
    lines = [line for line in trace.splitlines() if not (drop and line.startswith(drop))]
    lines[-1:-1] = extra
    trace_path = folder / "trace"
    trace_path.write_text("\n".join(lines) + "\n")
    out = io.StringIO()
    code = check_main(str(session_path), str(trace_path), out=out)
    return code, out.getvalue().splitlines()


def first_cmds(case, engine, count):
    cmds = [line.split() for line in case[2].splitlines() if line.startswith("cmd %d " % engine)]
    return cmds[:count]


def test_checker_prints_the_figures(case):
    code, lines = check(case, [])
    assert code == 0
    assert any(line.startswith("rate segment 0") for line in lines)
    assert any(line.startswith("recenter hold       0 recenters") for line in lines)
    assert any(line.startswith("fifo high water     1 1 1 1") for line in lines)


def test_checker_fails_a_planted_long_recenter(case):
    cmd = first_cmds(case, 0, 1)[0]
    code, lines = check(case, ["recenter 0 %s 480 %d" % (cmd[5], int(cmd[7]) - int(PERIOD_PS))])
    assert code == 1
    assert any("FAIL engine 0: recenter of ladder" in line and "above 5000 ns" in line
               for line in lines)


def test_checker_fails_a_planted_hold_of_another_ladder(case):
    first, second = first_cmds(case, 0, 2)
    other = (int(first[5]) + 1) % 24
    stall_at = (int(first[7]) + int(second[7])) // 2
    code, lines = check(case, ["recenter 0 %s 6 %d" % (first[5], int(first[7]) - int(PERIOD_PS)),
                               "stall 0 %d 3 %d" % (other, stall_at)])
    assert code == 1
    assert any("held ladder %d" % other in line for line in lines)


def test_checker_fails_a_planted_full_fifo(case):
    code, lines = check(case, ["fifo 1 %d 1000" % FIFO_LIMIT])
    assert code == 1
    assert any("line 1 FIFO reached 272 entries" in line for line in lines)


def test_checker_fails_a_trace_without_fifo_lines(case):
    code, lines = check(case, [], drop="fifo ")
    assert code == 1
    assert any("traced no FIFO level" in line for line in lines)

# ============================================================================
# test_monitor.py : engine time limit and latency monitor readback
# ============================================================================

import io

import pytest

from lobref import formats as F
from lobref.check import main as check_main
from lobref.generate import Builder
from lobref.monitor import LATENCY_LIMIT, MonitorCheck, edge_count, engine_waits
from lobref.session import Session, Trace, parse_trace
from lobref.sessions import mixed_traffic
from synth import saved_case

PERIOD = 1e6 / 93.75


@pytest.fixture(scope="module")
def case(tmp_path_factory):
    builder = Builder("monitor", 11)
    builder.skew[0] = 900
    builder.flow(0, builder.warmup(0, [0, 6]), size=45, spacing=5000)
    builder.flow(0, mixed_traffic(builder, 0, [0, 6], 40), size=10, spacing=4000)
    return saved_case(builder, tmp_path_factory, "monitor")


def check(case, trace_text, name, **options):
    folder, session_path, _ = case
    trace_path = folder / name
    trace_path.write_text(trace_text)
    out = io.StringIO()
    code = check_main(str(session_path), str(trace_path), out=out, **options)
    return code, out.getvalue().splitlines()


def with_hold(trace_text, cycles):
    lines = trace_text.splitlines()
    for number, line in enumerate(lines):
        if line.startswith("cmd 0 ") and line.split()[3] == "1":
            lines.insert(number, "hold 0 %d %s" % (cycles, line.split()[-1]))
            return "\n".join(lines) + "\n"
    raise AssertionError("no message command on engine 0")


# ============================================================================
# Hold and service
# ============================================================================

def test_hold_joins_the_next_command():
    trace = Trace()
    trace.holds = [(0, 5, 1000), (1, 2, 1500)]
    trace.cmds = [(0, 1, 1, 7, 0, 6, 900), (0, 1, 1, 8, 0, 6, 2000), (1, 1, 1, 9, 0, 3, 1500)]
    waits = engine_waits(trace, 1.0)
    assert [[wait.hold + wait.service for wait in engine] for engine in waits] == [[6, 11], [5], [], []]


def test_service_limit_passes_without_hold(case):
    code, lines = check(case, case[2], "plain")
    assert code == 0
    assert "max hold+service    18 18 18 18" in lines


def test_service_limit_fails_on_a_hold(case):
    code, lines = check(case, with_hold(case[2], 3), "held")
    assert code == 1
    assert any("longest hold and service 21 book cycles" in line for line in lines)


def test_hold_is_reported(case):
    code, lines = check(case, with_hold(case[2], 3), "held_report")
    assert code == 1
    assert "max hold+service    21 18 18 18" in lines


def test_bad_hold_line_is_unusable():
    with pytest.raises(Exception, match="hold field out of range"):
        parse_trace("hold 0 0 100\nend 200\n")


# ============================================================================
# Monitor cycles
# ============================================================================

def test_edge_count_away_from_an_edge():
    assert edge_count(2.5 * PERIOD, PERIOD) == (3, 3)


def test_edge_count_on_an_edge_allows_both():
    assert edge_count(3 * PERIOD, PERIOD) == (3, 4)


def monitor(latencies_ps, skew_ps=None):
    """A monitor check over one engine's message commits with the given
    latencies from line 0, and line 1's copies skew_ps later."""
    session = Session()
    trace = Trace()
    commit_of = {}
    for number, latency in enumerate(latencies_ps):
        sent = 10000000 + 300000 * number
        trace.msgs.append((0, number, sent))
        if skew_ps is not None:
            trace.msgs.append((1, number, sent + skew_ps))
        commit = sent + latency
        trace.cmds.append((0, 1, 1, number, 0, 6, commit))
        commit_of[(0, commit)] = (commit, True)
    return MonitorCheck(session, trace, commit_of, 93.75, [])


def test_cycles_count_the_stamp_synchronizer():
    # 199 ns plus three rx_clk periods is 20.91 cycles, so 21 edges
    check = monitor([199000])
    assert check.samples[0][1:] == (21, 21)


def test_late_copy_is_not_the_forwarded_one():
    assert monitor([199000], skew_ps=150000).samples[0][1:] == (21, 21)


def test_close_copies_widen_the_range():
    # the close copy gives 149 ns plus three rx_clk periods, 16.22 cycles
    assert monitor([199000], skew_ps=50000).samples[0][1:] == (17, 21)


def test_reads_and_histogram():
    # 300 ns and 900 ns give 30.38 and 86.63 cycles
    check = monitor([199000, 199000, 300000, 900000])
    time_ns = 20000000.0
    assert check.span(F.REG_LATENCY_MAX, time_ns, 1e12) == (87, 87)
    assert check.span(F.REG_LATENCY_BIN + 21, time_ns, 1e12) == (2, 2)
    assert check.span(F.REG_LATENCY_BIN + 63, time_ns, 1e12) == (1, 1)
    bins = [0] * F.LATENCY_BINS
    bins[21], bins[31], bins[63] = 2, 1, 1
    assert check.histogram_fault(bins, time_ns) is None


def test_histogram_with_a_moved_count_fails():
    check = monitor([199000, 199000, 300000, 900000])
    bins = [0] * F.LATENCY_BINS
    bins[21], bins[32], bins[63] = 2, 1, 1
    assert "bins 0 to 31 hold 2" in check.histogram_fault(bins, 20000000.0)


def test_histogram_with_a_lost_count_fails():
    check = monitor([199000, 199000, 300000])
    bins = [0] * F.LATENCY_BINS
    bins[21] = 2
    assert "sum to 2" in check.histogram_fault(bins, 20000000.0)


def test_latency_beyond_512_cycles_is_kept():
    # 6.1 us plus three rx_clk periods is 574.1 cycles, read whole, not modulo 512
    check = monitor([199000, 6100000])
    assert check.span(F.REG_LATENCY_MAX, 20000000.0, 1e12) == (575, 575)
    assert check.span(F.REG_LATENCY_BIN + 63, 20000000.0, 1e12) == (1, 1)


def test_latency_max_holds_at_the_limit():
    # 360 us is 33,752 cycles, above the 32,767 that the register holds
    check = monitor([200000, 360000000])
    assert LATENCY_LIMIT == 32767
    assert check.span(F.REG_LATENCY_MAX, 380000000.0, 1e12) == (32767, 32767)


def test_latency_max_below_the_limit_is_exact():
    # 340.1 us plus three rx_clk periods is 31,886.6 cycles
    check = monitor([340100000])
    assert check.span(F.REG_LATENCY_MAX, 360000000.0, 1e12) == (31887, 31887)


def test_commit_during_a_read_has_no_value():
    check = monitor([200000, 200000])
    commit = check.samples[1][0]
    assert check.span(F.REG_LATENCY_MAX, commit / 1000.0 - 1.0, commit + 1000) is None

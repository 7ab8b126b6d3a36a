# ============================================================================
# monitor.py : latency monitor readback and engine time per command
# ============================================================================

import math
from bisect import bisect_left, bisect_right

from . import formats as F

SERVICE_LIMIT_CYCLES = 18
STAMP_BITS = 17
LATENCY_LIMIT = (1 << (STAMP_BITS - 2)) - 1
STAMP_SYNC_RX_CYCLES = 3
RX_PERIOD_PS = 8000.0
EDGE_TOLERANCE_PS = 100.0
FORWARD_SPREAD_PS = 100000.0
MSG_WINDOW_PS = 400000000.0


# The hold bound behind a backlog takes the SRAM round trip at the engine's
# message port that still gives an SRAM-path command its 18 cycles.
ROUND_TRIP_CYCLES = 12
LADDER_WINDOW_CYCLES = 2000


# ============================================================================
# Engine time per command
# ============================================================================

def backlog_hold_limit(ladders, round_trip=ROUND_TRIP_CYCLES):
    """Longest hold in book cycles of a command behind a backlog with the
    given number of ladders waiting (specification Section 7.5)."""
    landing = round_trip + 4
    if ladders <= 1:
        return landing + 21
    return max(landing, 19) + max(landing + 1, 19) + landing + 1


class Wait:
    def __init__(self, cmd, hold, period):
        self.cmd = cmd
        self.end = cmd[6]
        self.service = cmd[5]
        self.hold = hold
        self.accept = cmd[6] - cmd[5] * period
        self.queued = False
        self.backlog = False
        self.ladders = 0
        self.limit = None


def engine_waits(trace, period):
    """Each engine's commands in order with their holds. A hold line belongs
    to the first command of its engine that ends at or after it. A command
    is queued when it was waiting as the previous command of its engine
    ended: taken in that END cycle, or held from the cycle after it."""
    holds = [[] for _ in range(4)]
    for engine, cycles, time in sorted(trace.holds, key=lambda hold: hold[2]):
        holds[engine].append((time, cycles))
    waits = [[] for _ in range(4)]
    position = [0] * 4
    for cmd in trace.cmds:
        engine = cmd[0]
        held = 0
        pending = holds[engine]
        while position[engine] < len(pending) and pending[position[engine]][0] <= cmd[6]:
            held += pending[position[engine]][1]
            position[engine] += 1
        wait = Wait(cmd, held, period)
        if waits[engine]:
            waiting_from = wait.accept - (held + 1 if held else 0) * period
            wait.queued = waiting_from <= waits[engine][-1].end + 0.5 * period
        waits[engine].append(wait)
    return waits


def is_monitor_register(address):
    return address == F.REG_LATENCY_MAX or \
        F.REG_LATENCY_BIN <= address < F.REG_LATENCY_BIN + F.LATENCY_BINS


def edge_count(span_ps, period_ps):
    """Lowest and highest number of book edges in a half-open span, allowing
    for an edge that lands within the tolerance of either end."""
    low = math.ceil((span_ps - EDGE_TOLERANCE_PS) / period_ps)
    high = math.ceil((span_ps + EDGE_TOLERANCE_PS) / period_ps)
    return max(low, 0), max(high, 0)


# ============================================================================
# Expected cycles per measured message
# ============================================================================

class MonitorCheck:
    def __init__(self, session, trace, commit_of, book_mhz, book_resets):
        self.book_period = 1e6 / book_mhz / (1.0 + session.clocks.get("ref", 0.0) * 1e-6)
        self.rx_period = [RX_PERIOD_PS / (1.0 + session.clocks.get("rx%d" % line, 0.0) * 1e-6)
                          for line in range(4)]
        self.resets = book_resets
        msg_times = [{}, {}]
        for line, seq, time in trace.msgs:
            msg_times[line // 2].setdefault(seq, []).append((time, line))
        for table in msg_times:
            for copies in table.values():
                copies.sort()
        self.samples = []
        self.untimed = []
        for engine, _, seq_valid, seq, _, _, cmd_time in trace.cmds:
            commit = commit_of.get((engine, cmd_time))
            if not seq_valid or commit is None:
                continue
            commit_time = commit[0]
            copies = [(time, line) for time, line in msg_times[engine // 2].get(seq, [])
                      if commit_time - MSG_WINDOW_PS <= time <= commit_time]
            if not copies:
                self.untimed.append((engine, seq, commit_time))
                continue
            self.samples.append((commit_time,) + self.cycles(copies, commit_time))
        self.samples.sort()
        self.times = [sample[0] for sample in self.samples]

    def cycles(self, copies, commit_time):
        # The stamp is the book time that the line's two-flop synchronizer
        # held three rx_clk edges before the msg probe's edge, because it is
        # converted from gray in a register of its own. The forwarded
        # copy is not traced. It is the first to reach the arbiter, so any copy
        # that left its MAC within the crossing spread of the first is allowed.
        low, high = None, None
        for time, line in copies:
            if time > copies[0][0] + FORWARD_SPREAD_PS:
                continue
            span = commit_time - time + STAMP_SYNC_RX_CYCLES * self.rx_period[line]
            first, last = edge_count(span, self.book_period)
            low = first if low is None else min(low, first)
            high = last if high is None else max(high, last)
        return low, high

    def counted(self, time_ns):
        """Samples that every read at this time counts, after the last book reset."""
        start = float("-inf")
        for _, high in self.resets:
            if high <= time_ns:
                start = max(start, high * 1000.0)
        first = bisect_right(self.times, start)
        last = bisect_left(self.times, time_ns * 1000.0)
        return self.samples[first:last], self.samples[last:]

    # ------------------------------------------------------------------------
    # Reads
    # ------------------------------------------------------------------------

    def span(self, address, time_ns, response_ps):
        """Lowest and highest value of one monitor read, or None when commits
        land between the read and its response. LATENCY_MAX holds at
        LATENCY_LIMIT."""
        samples, later = self.counted(time_ns)
        if later and later[0][0] <= response_ps:
            return None
        last_bin = F.LATENCY_BINS - 1
        if address == F.REG_LATENCY_MAX:
            if not samples:
                return 0, 0
            return (min(max(low for _, low, _ in samples), LATENCY_LIMIT),
                    min(max(high for _, _, high in samples), LATENCY_LIMIT))
        index = address - F.REG_LATENCY_BIN
        inside = sum(1 for _, low, high in samples if min(low, last_bin) == min(high, last_bin) == index)
        touching = sum(1 for _, low, high in samples if min(low, last_bin) <= index <= min(high, last_bin))
        return inside, touching

    def histogram_fault(self, bins, time_ns):
        """Checks that the messages can be placed one to a counted sample. A
        placement exists exactly when the totals agree and no run of bins
        holds fewer samples than the messages that must fall inside it."""
        size = F.LATENCY_BINS
        counts = [[0] * size for _ in range(size)]
        total = 0
        for (low, high), number in self.expected_bins(time_ns).items():
            counts[low][high] += number
            total += number
        if sum(bins) != total:
            return "histogram bins sum to %d, the trace has %d measured commits" % (sum(bins), total)

        # inside[first][last]: messages whose bins all lie in first..last
        inside = [[0] * (size + 1) for _ in range(size + 1)]
        for first in range(size - 1, -1, -1):
            for last in range(first, size):
                inside[first][last + 1] = counts[first][last] + inside[first + 1][last + 1] + \
                    inside[first][last] - inside[first + 1][last]
        for first in range(size):
            held = 0
            for last in range(first, size):
                held += bins[last]
                if inside[first][last + 1] > held:
                    return "bins %d to %d hold %d, the trace puts %d messages there" \
                        % (first, last, held, inside[first][last + 1])
        return None

    def expected_bins(self, time_ns):
        samples, _ = self.counted(time_ns)
        last_bin = F.LATENCY_BINS - 1
        bins = {}
        for _, low, high in samples:
            key = (min(low, last_bin), min(high, last_bin))
            bins[key] = bins.get(key, 0) + 1
        return bins

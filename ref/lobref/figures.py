# ============================================================================
# figures.py : message rates, recenter holds and line FIFO levels
# ============================================================================

from bisect import bisect_right

from .formats import FIFO_FULL_LEVEL

RECENTER_LIMIT_NS = 5000.0
FIFO_LIMIT = FIFO_FULL_LEVEL + 1
DATAGRAM_SPACING_PS = 400000
SUSTAINED_WINDOW_PS = 1000000000


# ============================================================================
# Message rates
# ============================================================================

def line_rates(times):
    """Messages a second over the run, over the busiest window and inside
    the fastest datagram, from the msg times of one line."""
    times = sorted(times)
    if len(times) < 2 or times[-1] == times[0]:
        return None
    run = (len(times) - 1) * 1e12 / (times[-1] - times[0])

    # busiest window, which is the whole run when the run is shorter
    sustained = run
    if times[-1] - times[0] > SUSTAINED_WINDOW_PS:
        most, first = 0, 0
        for last, time in enumerate(times):
            while time - times[first] >= SUSTAINED_WINDOW_PS:
                first += 1
            most = max(most, last - first + 1)
        sustained = most * 1e12 / SUSTAINED_WINDOW_PS

    # Two messages of one datagram are 256 ns apart and those of two frames
    # at least 656 ns, so a spacing below 400 ns joins a datagram.
    datagram = 0.0
    start = 0
    for index in range(1, len(times) + 1):
        if index == len(times) or times[index] - times[index - 1] >= DATAGRAM_SPACING_PS:
            if index - start >= 2:
                datagram = max(datagram, (index - 1 - start) * 1e12 / (times[index - 1] - times[start]))
            start = index
    return run, sustained, datagram


def segment_rates(trace):
    """For each segment, the rates of the line with the highest sustained
    rate, with that line's number, or None for a segment with no traffic."""
    times = [[] for _ in range(4)]
    for line, _, time in trace.msgs:
        times[line].append(time)
    rates = []
    for segment in range(2):
        lines = [(line_rates(times[line]), line) for line in (2 * segment, 2 * segment + 1)]
        lines = [(figures, line) for figures, line in lines if figures]
        rates.append(max(lines, key=lambda entry: entry[0][1]) if lines else None)
    return rates


# ============================================================================
# Recenter holds
# ============================================================================

class RecenterHolds:
    """A recenter holds its own ladder from its command's accept to the base
    update. A wait with no stated cause that delays the next command of the
    engine is the recenter's too, held on the waiting command's ladder."""

    def __init__(self, trace, period_ps):
        self.holds = []
        self.other = []
        self.unowned = []
        cmd_times = [[] for _ in range(4)]
        for cmd in trace.cmds:
            cmd_times[cmd[0]].append(cmd[6])
        owner = {}
        for engine, ladder, cycles, time in trace.recenters:
            own = bisect_right(cmd_times[engine], time + period_ps * 1.5) - 1
            index = len(self.holds)
            self.holds.append([engine, ladder, cycles * period_ps / 1000.0, time])
            if own >= 0 and cmd_times[engine][own] >= time:
                owner[(engine, cmd_times[engine][own])] = index
        for engine, ladder, cycles, time in trace.stalls:
            before = bisect_right(cmd_times[engine], time) - 1
            key = (engine, cmd_times[engine][before]) if before >= 0 else None
            wait_ns = cycles * period_ps / 1000.0
            if key not in owner:
                self.unowned.append((engine, ladder, wait_ns, time))
                continue
            hold = self.holds[owner[key]]
            if ladder == hold[1]:
                hold[2] += wait_ns
            else:
                self.other.append((engine, hold[1], ladder, wait_ns, time))

    def longest(self):
        return max((hold[2] for hold in self.holds), default=0.0)

    def failures(self):
        texts = []
        for engine, ladder, hold_ns, time in self.holds:
            if hold_ns > RECENTER_LIMIT_NS:
                texts.append("engine %d: recenter of ladder %d at %d ps held it %.1f ns, above %.0f ns"
                             % (engine, ladder, time, hold_ns, RECENTER_LIMIT_NS))
        for engine, ladder, waiting, wait_ns, time in self.other:
            texts.append("engine %d: recenter of ladder %d held ladder %d for %.1f ns, accepted at %d ps"
                         % (engine, ladder, waiting, wait_ns, time))
        for engine, ladder, wait_ns, time in self.unowned:
            texts.append("engine %d: ladder %d waited %.1f ns with no stated cause, accepted at %d ps"
                         % (engine, ladder, wait_ns, time))
        return texts


# ============================================================================
# Line FIFO levels
# ============================================================================

def fifo_high_water(trace):
    highest = [0] * 4
    for line, level, _ in trace.fifos:
        highest[line] = max(highest[line], level)
    return highest


def fifo_failures(trace, highest, full_expected):
    """A line that carried messages must trace its level, and a level that
    reaches the full mark fails unless the model makes that segment's FIFO
    full (a counted skew gap)."""
    carried = {line for line, _, _ in trace.msgs}
    texts = []
    for line in range(4):
        if line in carried and highest[line] == 0:
            texts.append("line %d carried messages and traced no FIFO level" % line)
        elif highest[line] >= FIFO_LIMIT and not full_expected[line // 2]:
            texts.append("line %d FIFO reached %d entries, the full mark is %d"
                         % (line, highest[line], FIFO_LIMIT))
    return texts

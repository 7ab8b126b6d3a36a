# ============================================================================
# arbiter.py : A/B arbiter of one segment, event driven
# ============================================================================

from collections import deque

from .formats import FIFO_ENTRIES, FIFO_FULL_LEVEL, SEQ_MASK

HEADER = 0
MESSAGE = 1

INFINITY = float("inf")


class Entry:
    __slots__ = ("avail", "kind", "seq", "count", "message", "mac", "line")

    def __init__(self, avail, kind, seq, count, message, mac, line):
        self.avail = avail
        self.kind = kind
        self.seq = seq
        self.count = count
        self.message = message
        self.mac = mac
        self.line = line


class Item:
    __slots__ = ("kind", "seq", "message", "line", "avail", "mac", "fwd", "reason")

    def __init__(self, kind, seq, message, line, avail, mac, fwd, reason=None):
        self.kind = kind
        self.seq = seq
        self.message = message
        self.line = line
        self.avail = avail
        self.mac = mac
        self.fwd = fwd
        self.reason = reason

    def key(self):
        return (self.kind, self.seq, self.reason)


class LineState:
    def __init__(self, index, entries):
        self.index = index
        self.entries = entries
        self.next = 0
        self.queue = deque()
        self.hard_down = False
        self.empty_since = 0.0
        self.last_end = 0
        self.held = False
        self.counted = 0
        self.below_since = None

    def head(self):
        return self.queue[0] if self.queue else None

    def pop(self, now):
        entry = self.queue.popleft()
        if not self.queue:
            self.empty_since = now
        return entry


class SegmentArbiter:
    """The numbered rules of the arbiter in "Model Checking of the Engine and
    Arbiter Protocols", Section 2.6, kept together so that they can change."""

    def __init__(self, segment, entries, down_windows, reset_windows, timeout_at,
                 service_ns=0.0, fifo_entries=FIFO_ENTRIES):
        self.segment = segment
        self.lines = [LineState(0, entries[0]), LineState(1, entries[1])]
        self.timeout_at = timeout_at
        self.service_ns = service_ns
        self.fifo_entries = fifo_entries

        # boundaries in time order, resets ahead of line windows at one time
        events = []
        for start, end in reset_windows:
            events.append((start, 0, "reset_on", None))
            events.append((end, 1, "reset_off", None))
        for line, windows in enumerate(down_windows):
            for start, end in windows:
                events.append((start, 2, "down_on", line))
                events.append((end, 3, "down_off", line))
        events.sort(key=lambda event: (event[0], event[1]))
        self.events = events
        self.event_next = 0

        self.items = []
        self.counts = {"gaps": [], "resequences": [], "skew_gaps": [],
                       "duplicates": [], "forwarded": []}
        self.synced = False
        self.expected = 0
        self.restart_time = None
        self.next_free = -INFINITY
        self.wake = None
        self.in_reset = False
        self.overfull = []
        self.full_level = min(FIFO_FULL_LEVEL, fifo_entries - 1)

    # ------------------------------------------------------------------------
    # Rule 1, line down and up
    # ------------------------------------------------------------------------

    def up(self, line, now):
        if line.hard_down:
            return False
        return bool(line.queue) or now - line.empty_since <= self.timeout_at(now)

    def other(self, line):
        return self.lines[1 - line.index]

    def count(self, name, now, number=1):
        self.counts[name] += [now] * number

    def emit(self, kind, seq, entry, now, reason=None):
        if entry is None:
            self.items.append(Item(kind, seq, None, None, now, now, now, reason))
        else:
            self.items.append(Item(kind, seq, entry.message, entry.line, entry.avail,
                                   entry.mac, now, reason))
        self.next_free = now + self.service_ns

    # ------------------------------------------------------------------------
    # Rules 2 and 5, header and hold end
    # ------------------------------------------------------------------------

    def header_restarts(self, line, entry):
        return self.synced and not line.held and entry.seq < line.last_end

    def hold_expired(self, now):
        return self.restart_time is not None and now - self.restart_time > self.timeout_at(now)

    def take_header(self, line, entry, now):
        if line.held and self.hold_expired(now):
            line.held = False
            line.last_end = 0
        if not self.synced:
            self.synced = True
            self.expected = entry.seq
        elif entry.seq < line.last_end:
            if line.held:
                line.held = False
            else:
                self.restart(line, entry.seq, now, "restart")
        line.last_end = entry.seq + entry.count
        if line.held:
            self.count("duplicates", now, entry.count)
            line.counted = entry.count

    def restart(self, line, first, now, reason):
        self.emit("gap", (first - 1) & SEQ_MASK, None, now, reason)
        self.count("gaps", now)
        self.count("resequences", now)
        self.expected = first
        self.restart_time = now
        self.other(line).held = True
        for each in self.lines:
            each.below_since = None

    # ------------------------------------------------------------------------
    # Rules 3 and 6, head compare and backstop
    # ------------------------------------------------------------------------

    def settle_heads(self, now):
        """Take headers and drop copies. Return True when anything moved."""
        moved = False
        for line in self.lines:
            while line.queue:
                entry = line.queue[0]
                if entry.kind == HEADER:
                    if self.header_restarts(line, entry) and now < self.next_free:
                        self.set_wake(self.next_free)
                        break
                    line.pop(now)
                    self.take_header(line, entry, now)
                    moved = True
                    continue
                if line.held:
                    line.pop(now)
                    if line.counted:
                        line.counted -= 1
                    else:
                        self.count("duplicates", now)
                    moved = True
                    continue
                if entry.seq >= self.expected:
                    line.below_since = None
                    break
                if self.backstop_due(line, now):
                    if now < self.next_free:
                        self.set_wake(self.next_free)
                        break
                    self.restart(line, entry.seq, now, "backstop")
                    return True
                line.pop(now)
                self.count("duplicates", now)
                if line.below_since is None:
                    line.below_since = now
                moved = True
        return moved

    def backstop_due(self, line, now):
        if line.below_since is None or now - line.below_since <= self.timeout_at(now):
            return False
        other = self.other(line)
        head = other.head()
        return (not self.up(other, now) or other.held or head is None
                or (head.kind == MESSAGE and head.seq < self.expected))

    # ------------------------------------------------------------------------
    # Rules 3, 4 and 7, forward, hole and gap marker
    # ------------------------------------------------------------------------

    def arbitrate(self, now):
        while not self.in_reset:
            if self.settle_heads(now):
                continue
            heads = [line for line in self.lines
                     if line.queue and line.queue[0].kind == MESSAGE and not line.held]
            if not heads:
                return

            # first copy wins, line A in the same cycle
            equal = [line for line in heads if line.queue[0].seq == self.expected]
            if equal:
                if now < self.next_free:
                    self.set_wake(self.next_free)
                    return
                line = min(equal, key=lambda item: (item.queue[0].avail, item.index))
                entry = line.pop(now)
                self.emit("msg", entry.seq, entry, now)
                self.count("forwarded", now)
                self.expected = (self.expected + 1) & SEQ_MASK
                for each in self.lines:
                    each.below_since = None
                continue

            # hole
            beyond = [line for line in heads if line.queue[0].seq > self.expected]
            if not beyond:
                return
            waiting = beyond[0] if len(beyond) == 1 else min(
                beyond, key=lambda item: (item.queue[0].avail, item.index))
            other = self.other(waiting)
            both = other in beyond
            down = not self.up(other, now)
            full = any(len(line.queue) > self.full_level for line in beyond)
            if not (both or down or full):
                if not other.hard_down and not other.queue:
                    self.set_wake(other.empty_since + self.timeout_at(now) + 1e-3)
                return
            if now < self.next_free:
                self.set_wake(self.next_free)
                return
            if both:
                target, reason = min(line.queue[0].seq for line in beyond), "both"
            elif down:
                target, reason = waiting.queue[0].seq, "down"
            else:
                target, reason = min(line.queue[0].seq for line in beyond), "skew"
            self.emit("gap", (target - 1) & SEQ_MASK, None, now, reason)
            self.count("gaps", now)
            if reason == "skew":
                self.count("skew_gaps", now)
            self.expected = target
            for each in self.lines:
                each.below_since = None

    def set_wake(self, time):
        if self.wake is None or time < self.wake:
            self.wake = time

    # ------------------------------------------------------------------------
    # Rule 8 and the event loop
    # ------------------------------------------------------------------------

    def book_reset(self, now):
        self.synced = False
        self.restart_time = None
        for line in self.lines:
            line.queue.clear()
            line.empty_since = now
            line.last_end = 0
            line.held = False
            line.counted = 0
            line.below_since = None

    def run(self):
        lines = self.lines
        while True:
            arrival = INFINITY
            for line in lines:
                if line.next < len(line.entries):
                    arrival = min(arrival, line.entries[line.next].avail)
            boundary = self.events[self.event_next][0] if self.event_next < len(self.events) else INFINITY
            wake = self.wake if self.wake is not None else INFINITY
            now = min(arrival, boundary, wake)
            if now == INFINITY:
                break
            self.wake = None

            while self.event_next < len(self.events) and self.events[self.event_next][0] <= now:
                _, _, kind, index = self.events[self.event_next]
                self.event_next += 1
                if kind == "reset_on":
                    self.in_reset = True
                    self.book_reset(now)
                    self.items.append(Item("reset", None, None, None, now, now, now))
                elif kind == "reset_off":
                    self.in_reset = False
                    for line in lines:
                        line.empty_since = now
                elif kind == "down_on":
                    lines[index].hard_down = True
                    lines[index].queue.clear()
                    lines[index].empty_since = now
                else:
                    lines[index].hard_down = False
                    lines[index].empty_since = now

            for line in lines:
                while line.next < len(line.entries) and line.entries[line.next].avail <= now:
                    entry = line.entries[line.next]
                    line.next += 1
                    if line.hard_down or self.in_reset:
                        continue
                    line.queue.append(entry)
                    if len(line.queue) > self.fifo_entries:
                        self.overfull.append((now, line.index))
                self.arbitrate(now)
            self.arbitrate(now)
        return self.items

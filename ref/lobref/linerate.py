# ============================================================================
# linerate.py : line-rate, monitor readback and short-jump sessions
# ============================================================================

from . import formats as F
from .generate import heartbeat, ladder
from .session import FROM_TRACE

SEGMENT = 0
SLOT = 0
BID = 0
SETUP_SPACING_NS = 14000
SETTLE_NS = 20000
MONITOR_QUIET_NS = 60000
FULL_FRAME_NS = 12176


def setup_side(b, instrument, side, levels):
    """Refresh a side best first, so the first level anchors the window."""
    order = sorted(levels, reverse=(side == BID))
    b.flow(instrument.segment, instrument.refresh(side, order), size=45, spacing=SETUP_SPACING_NS)
    b.wait(instrument.segment, SETTLE_NS)


def bid_ladder(b, levels):
    """The bid ladder of the flooded instrument and a short ask side above it."""
    instrument = b.instrument(SEGMENT, SLOT)
    b.skew[SEGMENT] = 1200
    setup_side(b, instrument, BID, levels)
    setup_side(b, instrument, 1 - BID, ladder(max(levels)[0] + 1, 1, 4, 1, rng=b.rng))
    return instrument


def best(instrument, side):
    book = instrument.books[side]
    return max(book) if side == BID else min(book)


def monitor_reads(b):
    """Read the latency maximum and every histogram bin once traffic has stopped."""
    time = int(b.sync()) + MONITOR_QUIET_NS
    for address in [F.REG_LATENCY_MAX] + [F.REG_LATENCY_BIN + bin for bin in range(F.LATENCY_BINS)]:
        b.read(time, address, FROM_TRACE)
        time += 1000
    b.sync(time)


# ============================================================================
# Sparse book
# ============================================================================

def sparse_rounds(instrument, rounds=None, count=None, levels=None):
    # Levels 40 ticks apart put the 13th level 480 ticks from the best, beyond
    # the 383 ticks that the window keeps below it. Each round refreshes the
    # side best first on ticks shifted by 7, so only its ten best levels are
    # written into the window and no slot holds a tick of the round from an
    # earlier one. Every refill that a removal starts then reads the SRAM.
    spacing = 40
    messages = []
    round_number = 0
    while (rounds is None or round_number < rounds) and (count is None or len(messages) < count):
        ticks = range(4000 - 7 * round_number, 0, -spacing)[:levels]
        messages += instrument.refresh(BID, [(tick, 1000 + tick % 97) for tick in ticks])
        for _ in range(len(ticks) - 13):
            tick = best(instrument, BID)
            messages.append(instrument.reduce(BID, tick, instrument.books[BID][tick]))
        round_number += 1
    return messages


def sparse_top_removal(b):
    instrument = bid_ladder(b, [(4000, 1000)])
    b.flow(SEGMENT, sparse_rounds(instrument, rounds=int(b.options.get("rounds", 6))))
    monitor_reads(b)


def sparse_ladders(b):
    # Removals of the best level of several sparse ladders of one engine,
    # taken in turn, so consecutive refills are on different ladders.
    lists = []
    for slot in range(int(b.options.get("ladders", 2))):
        instrument = b.instrument(SEGMENT, slot)
        b.skew[SEGMENT] = 1200
        setup_side(b, instrument, BID, [(4000, 1000)])
        setup_side(b, instrument, 1 - BID, ladder(4001, 1, 4, 1, rng=b.rng))
        lists.append(sparse_rounds(instrument, rounds=int(b.options.get("rounds", 3))))
    messages = []
    for index in range(max(len(entries) for entries in lists)):
        for entries in lists:
            if index < len(entries):
                messages.append(entries[index])
    b.flow(SEGMENT, messages)
    monitor_reads(b)


def sparse_far_change(b):
    # Each removal of the best level is followed by a change of a level far
    # beyond the cache, which drops the refill target found ahead.
    instrument = bid_ladder(b, [(4000, 1000)])
    far = 21
    messages = []
    for round_number in range(int(b.options.get("rounds", 4))):
        ticks = range(4000 - 7 * round_number, 0, -40)
        messages += instrument.refresh(BID, [(tick, 1000 + tick % 97) for tick in ticks])
        for _ in range(len(ticks) - 13):
            tick = best(instrument, BID)
            messages.append(instrument.reduce(BID, tick, instrument.books[BID][tick]))
            if far in instrument.books[BID]:
                messages.append(instrument.reduce(BID, far, instrument.books[BID][far]))
            else:
                messages.append(instrument.add(BID, far, 5))
    b.flow(SEGMENT, messages)
    monitor_reads(b)


def sparse_port_share(b):
    # Removals on one sparse ladder alternate with SRAM-path reduces on a
    # second, so refill reads share the message port with command reads.
    first = b.instrument(SEGMENT, 0)
    second = b.instrument(SEGMENT, 1)
    b.skew[SEGMENT] = 1200
    for instrument in (first, second):
        setup_side(b, instrument, BID, [(4000, 1000)])
        setup_side(b, instrument, 1 - BID, ladder(4001, 1, 4, 1, rng=b.rng))
    deep = [(4000 - 40 * index, 5000 + index) for index in range(100)]
    b.flow(SEGMENT, second.refresh(BID, deep), size=45, spacing=SETUP_SPACING_NS)
    b.wait(SEGMENT, SETTLE_NS)
    messages = []
    for message in sparse_rounds(first, rounds=int(b.options.get("rounds", 3))):
        messages.append(message)
        tick = 4000 - 40 * (20 + b.rng.randint(0, 79))
        messages.append(second.reduce(BID, tick, 1))
    b.flow(SEGMENT, messages)
    monitor_reads(b)


def sparse_top_removal_long(b):
    # Whole rounds at line rate on both segments for the run's duration, the
    # last round cut where the duration ends.
    duration_ns = float(b.options.get("duration_us", 4000)) * 1000.0
    count = int(duration_ns * 45 / FULL_FRAME_NS)
    flows = []
    for segment in (0, 1):
        instrument = b.instrument(segment, SLOT)
        b.skew[segment] = 1200
        setup_side(b, instrument, BID, [(4000, 1000)])
        setup_side(b, instrument, 1 - BID, ladder(4001, 1, 4, 1, rng=b.rng))
        flows.append(sparse_rounds(instrument, count=count)[:count])
    b.sync()
    for segment in (0, 1):
        b.flow(segment, flows[segment])
    monitor_reads(b)


def spare_edge_toggle(b):
    # A level toggles between the lowest slots of the window and the ticks
    # below it. With ten dense levels it is the first spare, which removals
    # of the tenth level promote and refill. With twelve it lies beyond the
    # cache, so removing the tenth level refills from it and removing it
    # reads it, from the window or from the SRAM in turn.
    units = int(b.options.get("units", 250))
    top = 3000
    dense = [(top - index, 600 + index) for index in range(10)]
    deep = [(top - 400 - 40 * index, 300 + index) for index in range(30)]
    instrument = bid_ladder(b, dense + deep)

    tenth = top - 9
    edges = [top - 382, top - 383, top - 384, top - 385]
    messages = []
    for unit in range(units):
        if unit == units // 2:
            messages += [instrument.add(BID, top - 10, 610), instrument.add(BID, top - 11, 611)]
        edge = edges[unit % len(edges)]
        messages.append(instrument.add(BID, edge, b.rng.randint(10, 90)))
        messages.append(instrument.reduce(BID, tenth, instrument.books[BID][tenth]))
        messages.append(instrument.add(BID, tenth, b.rng.randint(100, 900)))
        messages.append(instrument.reduce(BID, edge, instrument.books[BID][edge]))
    b.flow(SEGMENT, messages)
    monitor_reads(b)


# ============================================================================
# Recentering walk
# ============================================================================

def walk_fill_linerate(b):
    # A dense ladder walked two ticks a step recenters about every 33 steps,
    # faster than the loader fills a window, so deep updates keep meeting
    # slots whose fill is still queued and take the SRAM path.
    steps = int(b.options.get("steps", 300))
    instrument = bid_ladder(b, [(tick, 500 + tick % 211) for tick in range(3000, 1800, -2)])

    rng = b.rng
    messages = []

    def deep_update(low=380, high=100):
        head = best(instrument, BID)
        choices = [tick for tick in range(head - low, head - high) if tick in instrument.books[BID]]
        tick = rng.choice(choices)
        if rng.random() < 0.5 and instrument.books[BID][tick] > 10:
            return instrument.reduce(BID, tick, rng.randint(1, 5))
        return instrument.add(BID, tick, rng.randint(1, 5))

    # on the way down the deep updates aim at the newly covered slots
    for _ in range(steps):
        head = best(instrument, BID)
        messages.append(instrument.reduce(BID, head, instrument.books[BID][head]))
        messages.append(deep_update(447, 300))
    for _ in range(steps):
        messages.append(instrument.add(BID, best(instrument, BID) + 2, rng.randint(100, 900)))
        messages.append(deep_update())
    b.flow(SEGMENT, messages)
    monitor_reads(b)


# ============================================================================
# Monitor readback
# ============================================================================

def monitor_readback(b):
    # Both sides of two instruments at line rate, with heartbeats that leave
    # holes in the commit stream, spread the latencies over several bins.
    rng = b.rng
    b.skew[SEGMENT] = 1500
    instruments = [b.instrument(SEGMENT, slot) for slot in (0, 1)]
    for instrument in instruments:
        for side in (0, 1):
            levels = ladder(2048, side, 12, 3, rng=rng) + ladder(2048 - (1 if side == 0 else -1) * 700,
                                                                  side, 20, 29, rng=rng)
            setup_side(b, instrument, side, levels)
    messages = []
    for _ in range(900):
        instrument = rng.choice(instruments)
        side = rng.randint(0, 1)
        book = instrument.books[side]
        draw = rng.random()
        if draw < 0.05:
            messages.append(heartbeat())
        elif draw < 0.45:
            tick = rng.choice(sorted(book))
            messages.append(instrument.add(side, tick, rng.randint(1, 50)))
        elif draw < 0.8 and len(book) > 14:
            tick = rng.choice(sorted(book))
            messages.append(instrument.reduce(side, tick, rng.randint(1, book[tick])))
        else:
            offset = rng.randint(1, 30)
            tick = 2048 - offset if side == 0 else 2048 + offset
            messages.append(instrument.add(side, tick, rng.randint(1, 50)))
    b.flow(SEGMENT, messages)
    monitor_reads(b)


# ============================================================================
# Short backward jump
# ============================================================================

def short_jump_lost_start(b):
    # A jump back of 100 numbers while line A loses the first three datagrams
    # of the new numbering, 135 numbers, so line A meets the new numbering
    # with no backward step and only line B latches the restart.
    rng = b.rng
    slots = [0, 1]
    b.skew[SEGMENT] = 1500
    for slot in slots:
        instrument = b.instrument(SEGMENT, slot)
        for side in (0, 1):
            setup_side(b, instrument, side, ladder(2048, side, 6, 1, rng=rng))
    messages = []
    for _ in range(8 * 45):
        instrument = b.instrument(SEGMENT, rng.choice(slots))
        side = rng.randint(0, 1)
        tick = rng.choice(sorted(instrument.books[side]))
        messages.append(instrument.add(side, tick, rng.randint(1, 20)))
    b.flow(SEGMENT, messages[:4 * 45], size=45, spacing=9000)
    b.seq[SEGMENT] -= 100
    b.flow(SEGMENT, messages[4 * 45:], size=45, spacing=9000, lose={0: (0,), 1: (0,), 2: (0,)})
    b.wait(SEGMENT, 120000)
    for slot in slots:
        instrument = b.instrument(SEGMENT, slot)
        b.flow(SEGMENT, instrument.snapshot(0) + instrument.snapshot(1), size=45, spacing=9000)


def linerate_sessions():
    """Each session also under a _g7 name, which the catalogue runs with the
    grade-7 clocks on the same stimulus."""
    sessions = {
        "sparse_top_removal": (sparse_top_removal, {}),
        "spare_edge_toggle": (spare_edge_toggle, {}),
        "walk_fill_linerate": (walk_fill_linerate, {}),
        "monitor_readback": (monitor_readback, {}),
        "sparse_two_ladders": (sparse_ladders, {"ladders": 2}),
        "sparse_three_ladders": (sparse_ladders, {"ladders": 3}),
        "sparse_far_change": (sparse_far_change, {}),
        "sparse_port_share": (sparse_port_share, {}),
    }
    sessions.update({name + "_g7": entry for name, entry in sessions.items()})
    sessions["short_jump_lost_start"] = (short_jump_lost_start, {})
    sessions["sparse_top_removal_long"] = (sparse_top_removal_long, {"duration_us": 4000})
    sessions["sparse_top_removal_long_g7"] = sessions["sparse_top_removal_long"]
    return sessions

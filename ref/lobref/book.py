# ============================================================================
# book.py : decoder table, price to tick and ladder sides
# ============================================================================

from bisect import bisect_left, insort
from collections import namedtuple

from .formats import (FLAG_BEGIN, FLAG_END, LEVELS, MT_ADD, MT_HEARTBEAT,
                      MT_INVALID, MT_REDUCE, MT_REFRESH, OP_ADD, OP_NONE,
                      OP_REDUCE, OP_SET, QTY_MAX, pack_levels)

TableEntry = namedtuple("TableEntry", "code limit_down tick_size length reciprocal enable")
EMPTY_ENTRY = TableEntry(0, 0, 0, 0, 0, 0)

Command = namedtuple("Command", "op slot side tick qty flags")

# ============================================================================
# Decoder
# ============================================================================

DECODE_COUNTERS = ("invalid_type", "unknown_instrument", "off_band", "off_tick")


class Decoder:
    def __init__(self, slots):
        self.table = [EMPTY_ENTRY] * slots
        self.codes = {}

    def commit(self, slot, entry):
        if not 0 <= slot < len(self.table):
            return False
        self.table[slot] = entry
        self.codes = {}
        for index in range(len(self.table) - 1, -1, -1):
            if self.table[index].enable & 1:
                self.codes[self.table[index].code] = index
        return True

    def decode(self, message):
        """Return (command, counter name or None) for one segment message."""
        mtype, side, flags, code, price, qty = message
        if mtype == MT_INVALID:
            return Command(OP_NONE, None, side, 0, 0, 0), "invalid_type"
        if mtype == MT_HEARTBEAT:
            return Command(OP_NONE, None, side, 0, 0, 0), None
        slot = self.codes.get(code)
        if slot is None:
            return Command(OP_NONE, None, side, 0, 0, 0), "unknown_instrument"
        entry = self.table[slot]
        tick, verdict = price_to_tick(price, entry)
        if verdict is not None:
            return Command(OP_NONE, slot, side, 0, 0, flags), verdict
        op = {MT_ADD: OP_ADD, MT_REDUCE: OP_REDUCE, MT_REFRESH: OP_SET}[mtype]
        return Command(op, slot, side, tick, qty, flags), None


def price_to_tick(price, entry):
    # 65-bit difference, so no price wraps
    diff = price - entry.limit_down
    if diff < 0 or diff > (entry.length - 1) * entry.tick_size:
        return None, "off_band"
    tick = (diff * entry.reciprocal) >> 28
    if tick * entry.tick_size != diff:
        return None, "off_tick"
    return tick, None


# ============================================================================
# Ladder side
# ============================================================================

class Side:
    __slots__ = ("bid", "levels", "ticks", "stale", "refresh")

    def __init__(self, bid):
        self.bid = bid
        self.levels = {}
        self.ticks = []
        self.stale = True
        self.refresh = False

    def clear(self):
        self.levels = {}
        self.ticks = []

    def _set(self, tick, qty):
        if qty:
            if tick not in self.levels:
                insort(self.ticks, tick)
            self.levels[tick] = qty
        elif tick in self.levels:
            del self.levels[tick]
            del self.ticks[bisect_left(self.ticks, tick)]

    def apply(self, op, tick, qty):
        """Apply one level update and return the counter it raises, if any."""
        now = self.levels.get(tick, 0)
        if op == OP_ADD:
            if now + qty > QTY_MAX:
                self._set(tick, QTY_MAX)
                return "qty_overflow"
            self._set(tick, now + qty)
        elif op == OP_REDUCE:
            if not now:
                return "reduce_empty"
            if qty > now:
                self._set(tick, 0)
                return "reduce_below_zero"
            self._set(tick, now - qty)
        elif op == OP_SET:
            self._set(tick, qty)
        return None

    def command(self, command, parity_error=False):
        """Apply one command. A parity error of its own SRAM read falls
        between the level and refresh end, so that end leaves the side stale."""
        counter = None
        if command.flags & FLAG_BEGIN:
            self.clear()
            self.stale = True
            self.refresh = True
        if command.op in (OP_ADD, OP_REDUCE, OP_SET):
            counter = self.apply(command.op, command.tick, command.qty)
        if parity_error:
            self.cancel(False)
        if command.flags & FLAG_END:
            if self.refresh:
                self.stale = False
            self.refresh = False
        return counter

    def cancel(self, clear):
        if clear:
            self.clear()
        self.stale = True
        self.refresh = False

    def best(self):
        if self.bid:
            ticks = self.ticks[:-LEVELS - 1:-1]
        else:
            ticks = self.ticks[:LEVELS]
        return [(tick, self.levels[tick]) for tick in ticks]

    def state(self):
        best = self.best()
        return (self.stale, len(best), pack_levels(best))

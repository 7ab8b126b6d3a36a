# ============================================================================
# test_book.py : ladder rules worked by hand
# ============================================================================

from lobref import formats as F
from lobref.arbiter import Item
from lobref.book import Command, Decoder, Side, TableEntry
from lobref.model import Commit, Insert, decode_segment, run_engine

BEGIN = F.FLAG_BEGIN
END = F.FLAG_END


def command(op, tick=0, qty=0, flags=0, slot=0, side=0):
    return Command(op, slot, side, tick, qty, flags)


def levels(side):
    return side.best()


# ============================================================================
# Level updates
# ============================================================================

def test_add_to_empty_and_existing():
    side = Side(True)
    assert side.command(command(F.OP_ADD, 100, 5)) is None
    assert side.command(command(F.OP_ADD, 100, 7)) is None
    assert levels(side) == [(100, 12)]


def test_add_of_zero_leaves_level_empty():
    side = Side(True)
    side.command(command(F.OP_ADD, 100, 0))
    assert levels(side) == []


def test_add_saturates():
    side = Side(False)
    side.command(command(F.OP_ADD, 9, 0xFFFFFF00))
    assert side.command(command(F.OP_ADD, 9, 0xFF)) is None
    assert levels(side) == [(9, 0xFFFFFFFF)]
    assert side.command(command(F.OP_ADD, 9, 1)) == "qty_overflow"
    assert levels(side) == [(9, 0xFFFFFFFF)]


def test_reduce_partial_exact_below_and_empty():
    side = Side(True)
    side.command(command(F.OP_ADD, 50, 10))
    side.command(command(F.OP_ADD, 51, 4))
    assert side.command(command(F.OP_REDUCE, 50, 3)) is None
    assert levels(side) == [(51, 4), (50, 7)]
    assert side.command(command(F.OP_REDUCE, 51, 4)) is None
    assert levels(side) == [(50, 7)]
    assert side.command(command(F.OP_REDUCE, 50, 8)) == "reduce_below_zero"
    assert levels(side) == []
    assert side.command(command(F.OP_REDUCE, 50, 1)) == "reduce_empty"
    assert levels(side) == []


def test_level_refresh_sets_and_zero_empties():
    side = Side(False)
    side.command(command(F.OP_ADD, 20, 10))
    side.command(command(F.OP_SET, 20, 3))
    side.command(command(F.OP_SET, 21, 8))
    assert levels(side) == [(20, 3), (21, 8)]
    side.command(command(F.OP_SET, 20, 0))
    assert levels(side) == [(21, 8)]


def test_best_ten_order():
    bid, ask = Side(True), Side(False)
    for tick in range(30, 0, -2):
        bid.command(command(F.OP_ADD, tick, tick))
        ask.command(command(F.OP_ADD, tick, tick))
    assert [tick for tick, _ in levels(bid)] == [30, 28, 26, 24, 22, 20, 18, 16, 14, 12]
    assert [tick for tick, _ in levels(ask)] == [2, 4, 6, 8, 10, 12, 14, 16, 18, 20]
    stale, count, raw = bid.state()
    assert stale and count == 10 and raw[:8] == bytes.fromhex("0000001e0000001e")


# ============================================================================
# Refresh and stale
# ============================================================================

def test_refresh_begin_clears_then_end_repairs():
    side = Side(True)
    side.command(command(F.OP_ADD, 10, 1))
    assert side.stale
    side.command(command(F.OP_SET, 40, 5, BEGIN))
    assert side.stale and levels(side) == [(40, 5)]
    side.command(command(F.OP_SET, 39, 6))
    side.command(command(F.OP_SET, 38, 7, END))
    assert not side.stale
    assert levels(side) == [(40, 5), (39, 6), (38, 7)]


def test_refresh_end_without_begin_keeps_stale():
    side = Side(True)
    side.command(command(F.OP_SET, 38, 7, END))
    assert side.stale


def test_gap_between_begin_and_end_leaves_stale():
    side = Side(True)
    side.command(command(F.OP_SET, 40, 5, BEGIN))
    side.cancel(False)
    side.command(command(F.OP_SET, 39, 6, END))
    assert side.stale and levels(side) == [(40, 5), (39, 6)]


def test_refresh_of_a_fresh_side_sets_stale_until_end():
    side = Side(False)
    side.command(command(F.OP_SET, 5, 1, BEGIN | END))
    assert not side.stale
    side.command(command(F.OP_SET, 6, 2, BEGIN))
    assert side.stale and levels(side) == [(6, 2)]


def test_refresh_flags_on_a_bad_price():
    decoder = Decoder(24)
    decoder.commit(0, TableEntry(77, 1000, 5, 100, F.reciprocal(5), 1))
    side = Side(True)
    side.command(command(F.OP_ADD, 3, 9))
    begin, counter = decoder.decode((F.MT_REFRESH, 0, BEGIN, 77, 1002, 4))
    assert counter == "off_tick" and begin.op == F.OP_NONE and begin.slot == 0
    side.command(begin)
    assert side.stale and levels(side) == []
    middle, _ = decoder.decode((F.MT_REFRESH, 0, 0, 77, 1010, 4))
    side.command(middle)
    end, counter = decoder.decode((F.MT_REFRESH, 0, END, 77, 995, 4))
    assert counter == "off_band"
    side.command(end)
    assert not side.stale and levels(side) == [(2, 4)]


# ============================================================================
# Table commit in the engine stream
# ============================================================================

def message_item(seq, message):
    return Item("msg", seq, message, 0, seq * 1000.0, seq * 1000.0, seq * 1000.0)


def test_table_commit_clears_slot_and_changes_decoding():
    old = TableEntry(500, 10000, 10, 100, F.reciprocal(10), 1)
    new = TableEntry(500, 10200, 10, 100, F.reciprocal(10), 1)
    items = [message_item(1, (F.MT_REFRESH, 0, BEGIN | END, 500, 10300, 6)),
             message_item(2, (F.MT_ADD, 1, 0, 500, 10400, 3)),
             message_item(3, (F.MT_ADD, 0, 0, 500, 10300, 2)),
             message_item(4, (F.MT_ADD, 0, 0, 500, 10100, 2))]
    commits = [Insert(-1, -1.0, "commit", Commit(0, 4, old, -1.0)),
               Insert(1, 2500.0, "commit", Commit(0, 4, new, 2500.0), label=2)]
    decoded, counters = decode_segment(items, commits, 24)
    assert decoded[0].tick == 30 and decoded[2].tick == 10
    assert decoded[3].op == F.OP_NONE and counters["off_band"] == [4000.0]
    bid = run_engine(0, items, decoded, commits, 24)
    ask = run_engine(1, items, decoded, commits, 24)
    assert bid.final(4) == (True, 1, bytes.fromhex("0000000a00000002") + bytes(72))
    assert ask.final(4) == (True, 0, bytes(80))
    assert bid.labels == [0, 0, 1, 2, 2, 3, 4]
    position = bid.positions_for(2)
    assert [bid.state_at(4, p)[0][1] for p in position] == [1, 0]
    assert bid.table_at(4, position[1])[0] == new

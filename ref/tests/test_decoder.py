# ============================================================================
# test_decoder.py : price to tick worked by hand
# ============================================================================

import pytest

from lobref import formats as F
from lobref.book import Decoder, TableEntry, price_to_tick


def entry(limit_down, tick_size, length, reciprocal=None):
    if reciprocal is None:
        reciprocal = F.reciprocal(tick_size)
    return TableEntry(1, limit_down, tick_size, length, reciprocal, 1)


def test_reciprocals():
    assert F.reciprocal(1) == 268435456
    assert F.reciprocal(7) == 38347923
    assert F.reciprocal(65535) == 4097


@pytest.mark.parametrize("price, result", [
    (-1000, (0, None)),
    (-1000 + 4095, (4095, None)),
    (-1001, (None, "off_band")),
    (-1000 + 4096, (None, "off_band")),
    (-1000 + 1234, (1234, None)),
])
def test_tick_size_one(price, result):
    assert price_to_tick(price, entry(-1000, 1, 4096)) == result


@pytest.mark.parametrize("price, result", [
    (500000, (0, None)),
    (500007, (1, None)),
    (500003, (None, "off_tick")),
    (500000 + 7 * 299, (299, None)),
    (500000 + 7 * 299 + 1, (None, "off_band")),
    (500000 + 7 * 298 + 6, (None, "off_tick")),
    (500000 - 7, (None, "off_band")),
    (500000 - 1, (None, "off_band")),
])
def test_tick_size_seven(price, result):
    assert price_to_tick(price, entry(500000, 7, 300)) == result


@pytest.mark.parametrize("price, result", [
    (-5000000, (0, None)),
    (-5000000 + 65535, (1, None)),
    (-5000000 + 65535 * 4095, (4095, None)),
    (-5000000 + 65535 * 4095 - 1, (None, "off_tick")),
    (-5000000 + 65535 * 4095 + 1, (None, "off_band")),
    (-5000000 + 1, (None, "off_tick")),
    (-5000000 + 65534, (None, "off_tick")),
])
def test_tick_size_65535(price, result):
    assert price_to_tick(price, entry(-5000000, 65535, 4096)) == result


def test_top_of_full_ladder_by_hand():
    # 65,535 x 4,095 = 268,365,825 and x 4,097 = 1,099,494,785,025, which
    # shifted right by 28 is 4,095 (4,095.99 before the floor)
    assert (268365825 * 4097) >> 28 == 4095
    assert 4095 * 65535 == 268365825


def test_wrong_reciprocal_only_drops():
    assert price_to_tick(1000 + 7 * 5, entry(1000, 7, 300, 38347922)) == (None, "off_tick")
    assert price_to_tick(1000 + 7 * 5, entry(1000, 7, 300, 38347923)) == (5, None)


def test_decoder_order_and_codes():
    decoder = Decoder(24)
    decoder.commit(3, TableEntry(42, 100, 1, 100, F.reciprocal(1), 1))
    decoder.commit(7, TableEntry(42, 900, 1, 100, F.reciprocal(1), 1))
    decoder.commit(9, TableEntry(43, 100, 1, 100, F.reciprocal(1), 0))
    assert decoder.commit(24, TableEntry(44, 0, 1, 1, 1, 1)) is False
    command, counter = decoder.decode((F.MT_ADD, 1, 0, 42, 150, 5))
    assert (command.op, command.slot, command.side, command.tick, counter) == (F.OP_ADD, 3, 1, 50, None)
    assert decoder.decode((F.MT_ADD, 0, 0, 43, 150, 5))[1] == "unknown_instrument"
    assert decoder.decode((F.MT_INVALID, 0, 0, 42, 150, 5))[1] == "invalid_type"
    command, counter = decoder.decode((F.MT_HEARTBEAT, 0, 3, 42, 150, 5))
    assert command.op == F.OP_NONE and command.slot is None and counter is None
    command, counter = decoder.decode((F.MT_REDUCE, 0, 3, 42, 99, 5))
    assert (command.op, command.slot, command.flags, counter) == (F.OP_NONE, 3, 3, "off_band")


def test_parser_marks_invalid_type_and_side():
    assert F.unpack_message(F.pack_message(9, 0, 0, 1, 2, 3))[0] == F.MT_INVALID
    assert F.unpack_message(F.pack_message(F.MT_ADD, 2, 0, 1, 2, 3))[0] == F.MT_INVALID
    assert F.unpack_message(F.pack_message(F.MT_ADD, 1, 0, 1, -2, 3)) == (F.MT_ADD, 1, 0, 1, -2, 3)

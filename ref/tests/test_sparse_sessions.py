# ============================================================================
# test_sparse_sessions.py : ladders used by the sparse engine sessions
# ============================================================================

import pytest

from lobref import formats as F
from lobref.session import parse_session
from lobref.sessions import generate


def bid_removals(text, builder, segment):
    """Slots of the bid reduces of one segment, in line A's order."""
    slots = {instrument.code: instrument.slot for instrument in builder.instruments[segment]}
    order = []
    for frame in parse_session(text).frames:
        if frame.line != 2 * segment:
            continue
        _, _, messages = F.filter_frame(frame.data, F.UDP_PORT_BASE + segment, segment)
        order += [slots[message[3]] for message in messages
                  if message[0] == F.MT_REDUCE and message[1] == 0]
    return order


@pytest.mark.parametrize("slots", [24, 26])
def test_every_ladder_of_the_engine_in_turn(slots):
    text, builder = generate("sparse_all_ladders", slots=slots)
    assert all(instrument.length == F.TICKS for instrument in builder.instruments[0])
    order = bid_removals(text, builder, 0)
    assert sorted(set(order)) == list(range(slots))
    assert order[:2 * slots] == list(range(slots)) * 2

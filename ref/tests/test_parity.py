# ============================================================================
# test_parity.py : SRAM parity faults in the session and the model
# ============================================================================

import pytest

from lobref import formats as F
from lobref.book import Command, Side
from lobref.generate import Builder
from lobref.model import Model
from lobref.session import InputError, parse_session
from lobref.sessions import generate
from synth import edit_records, saved_text
from test_checker import run as check

QUIET_NS = 20000


def bid_ladder(fault_tick, trigger, fault_after_ns=QUIET_NS, follow_ns=QUIET_NS):
    """Bid ladder of slot 0 with twelve levels from tick 2000 down and a deep
    level at tick 1000. A parity fault on fault_tick precedes the trigger
    command, and an add to tick 1995 follows it."""
    builder = Builder("parity", 11)
    builder.skew[0] = 1000
    instrument = builder.instrument(0, 0)
    levels = [(2000 - index, 100 + index) for index in range(12)] + [(1000, 700)]
    builder.datagram(0, instrument.refresh(0, levels))
    builder.wait(0, fault_after_ns)
    at = int(builder.clock[0])
    builder.event(at, "parity %d 0 0 %d" % (at, fault_tick))
    builder.wait(0, QUIET_NS)
    seq = builder.seq[0]
    if trigger is not None:
        builder.datagram(0, [trigger(instrument)])
        builder.wait(0, follow_ns)
    builder.datagram(0, [instrument.add(0, 1995, 3)])
    builder.wait(0, QUIET_NS)
    builder.end = builder.clock[0] + QUIET_NS
    return builder, seq


def run_model(builder):
    model = Model(parse_session(builder.render(fill=False)))
    model.run_books(*model.timed_positions())
    return model


def states_at(model, engine, slot, seq):
    log = model.logs[engine]
    return [log.state_at(slot, position)[0] for position in log.positions_for(seq)]


# ============================================================================
# Session lines
# ============================================================================

def test_parity_line_is_read():
    session = parse_session("parity 5000 3 23 4095\nend 9000\n")
    fault = session.parity[0]
    assert (fault.time, fault.engine, fault.slot, fault.tick) == (5000, 3, 23, 4095)


@pytest.mark.parametrize("line", ["parity 5000 4 0 10", "parity 5000 0 32 10",
                                  "parity 5000 0 0 4096", "parity 5000 0 0", "parity x 0 0 1"])
def test_bad_parity_line(line):
    with pytest.raises(InputError):
        parse_session(line + "\nend 9000\n")


# ============================================================================
# Model
# ============================================================================

def test_own_read_is_stale_in_its_step():
    builder, seq = bid_ladder(1000, lambda instrument: instrument.reduce(0, 1000, 200))
    model = run_model(builder)
    states = states_at(model, 0, 0, seq)
    assert len(states) == 1 and states[0][0]
    assert model.register(F.REG_PARITY_ERRORS, model.session.end) == 1


def test_parity_error_cancels_refresh_of_its_message():
    side = Side(True)
    side.command(Command(F.OP_SET, 0, 0, 10, 5, F.FLAG_BEGIN | F.FLAG_END), parity_error=True)
    assert side.stale and side.levels == {10: 5}
    side.command(Command(F.OP_SET, 0, 0, 10, 5, F.FLAG_BEGIN | F.FLAG_END))
    assert not side.stale


def test_refill_error_follows_its_command():
    builder, seq = bid_ladder(1000, lambda instrument: instrument.reduce(0, 1996, 104))
    model = run_model(builder)
    states = states_at(model, 0, 0, seq)
    assert [state[0] for state in states] == [False, True]
    assert states[0][1:] == states[1][1:]
    assert model.register(F.REG_PARITY_ERRORS, model.session.end) == 1


def test_background_read_needs_a_quiet_segment():
    builder, _ = bid_ladder(1000, lambda instrument: instrument.reduce(0, 1996, 104),
                            follow_ns=4000)
    with pytest.raises(InputError, match="follows its refill or fill read"):
        run_model(builder)


@pytest.mark.parametrize("tick, trigger, text", [
    (500, lambda instrument: instrument.add(0, 500, 5), "no read of the word is certain"),
    (1000, lambda instrument: instrument.set(0, 1000, 5), "no read of the word is certain"),
    (1000, lambda instrument: instrument.reduce(0, 1996, 4), "no read of the word is certain"),
    (1000, lambda instrument: instrument.set(0, 2000, 5, F.FLAG_BEGIN), "cleared before any read"),
    (1000, None, "no read of the word is certain"),
])
def test_uncertain_read_is_refused(tick, trigger, text):
    builder, _ = bid_ladder(tick, trigger)
    with pytest.raises(InputError, match=text):
        run_model(builder)


def test_fault_close_to_a_write_is_refused():
    builder, _ = bid_ladder(1000, lambda instrument: instrument.reduce(0, 1000, 200),
                            fault_after_ns=12000)
    with pytest.raises(InputError, match="written at"):
        run_model(builder)


def test_fault_without_a_read_is_refused():
    builder = Builder("parity", 11)
    builder.datagram(0, builder.warmup(0, [0]))
    at = int(builder.clock[0]) + QUIET_NS
    builder.event(at, "parity %d 0 0 2040" % at)
    builder.end = at + QUIET_NS
    with pytest.raises(InputError, match="meets no read"):
        run_model(builder)


# ============================================================================
# Checker on the catalogue session
# ============================================================================

@pytest.fixture(scope="module")
def parity_case(tmp_path_factory):
    return saved_text(generate("sram_parity_errors")[0], tmp_path_factory, "sram_parity_errors")


def test_session_holds_three_faults(parity_case):
    session = parse_session(parity_case[1].read_text())
    assert [(fault.engine, fault.slot, fault.tick) for fault in session.parity] == [
        (0, 0, 1000), (1, 1, 3000), (0, 2, 1550)]
    reads = [access for access in session.accesses if access.address == F.REG_PARITY_ERRORS]
    assert [access.data for access in reads] == [3, 3]


def test_ideal_trace_passes(parity_case):
    code, lines = check(parity_case, parity_case[2], "ideal")
    assert code == 0 and lines[-1].endswith(" 0 failed")


@pytest.mark.parametrize("slot, side", [(0, 0), (1, 1), (2, 0)])
def test_side_never_stale_fails(parity_case, slot, side):
    def fresh(payload, base):
        if payload[base + 7] == slot:
            payload[base + 4] &= ~(1 << side) & 0xFF

    code, lines = check(parity_case, edit_records(parity_case[2], fresh), "fresh_%d_%d" % (slot, side))
    name = "bid" if side == 0 else "ask"
    assert code == 1 and any("%s model at seq" % name in line and "stale" in line for line in lines)

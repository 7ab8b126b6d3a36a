# ============================================================================
# cases.py : sessions from the Murphi model counterexamples
# ============================================================================

import os

from . import formats as F
from .generate import GeneratorError

CASES = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")
ENGINE_CASES = os.path.join(CASES, "engine_model_cases.txt")
LADDER_CASES = os.path.join(CASES, "engine_ladder_cases.txt")

CASE_SEGMENT = 0
FILLER_SLOT = 20
SECOND_LADDER = 10
SETTLE_NS = 10000


class EngineCase:
    def __init__(self, name, side):
        self.name = name
        self.side = side
        self.variants = []
        self.prelude = []
        self.steps = []
        self.race = None
        self.expects = []
        self.ladders = 1


def parse_engine_cases(path=ENGINE_CASES, ladders=1):
    """A ladder line is read only where ladders allows a second one."""
    cases = {}
    case = None
    ladder = 0
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.split("#", 1)[0].split()
            if not words:
                continue
            where = "%s:%d" % (path, number)
            kind, args = words[0], words[1:]
            try:
                if kind == "case":
                    if case is not None or len(args) != 2 or args[1] not in ("bid", "ask"):
                        raise ValueError
                    case = EngineCase(args[0], 0 if args[1] == "bid" else 1)
                    ladder = 0
                elif case is None:
                    raise ValueError
                elif kind == "ladder":
                    if len(args) != 1 or int(args[0]) not in range(ladders) or ladders < 2:
                        raise ValueError
                    ladder = int(args[0])
                    case.ladders = ladders
                elif kind == "variant":
                    case.variants += args
                elif kind in ("map", "base"):
                    pass
                elif kind == "level":
                    if ".." in args[0]:
                        low, high = (int(text) for text in args[0].split(".."))
                        step = 1 if high >= low else -1
                        ticks = range(low, high + step, step)
                    else:
                        ticks = [int(args[0])]
                    case.prelude += [(ladder, tick, int(args[1])) for tick in ticks]
                elif kind == "step":
                    op = {"add": F.MT_ADD, "reduce": F.MT_REDUCE, "set": F.MT_REFRESH}[args[0]]
                    flags = 0
                    if len(args) == 4 and args[3] == "begin" and op == F.MT_REFRESH:
                        flags = F.FLAG_BEGIN
                    elif len(args) != 3:
                        raise ValueError
                    case.steps.append((ladder, op, int(args[1]), int(args[2]), flags))
                elif kind == "race":
                    if case.race is not None or args[0] not in ("fill", "refill", "write"):
                        raise ValueError
                    case.race = (len(case.steps), args[0], int(args[1]), int(args[2]))
                elif kind == "expect":
                    case.expects.append((ladder, int(args[0]), int(args[1])))
                elif kind == "end":
                    cases[case.name] = case
                    case = None
                else:
                    raise ValueError
            except (ValueError, IndexError, KeyError):
                raise GeneratorError("%s: cannot read %r" % (where, raw.strip()))
    if case is not None:
        raise GeneratorError("%s: case %s has no end line" % (path, case.name))
    return cases


def engine_case_session(builder, case):
    """Each repetition runs in fresh slots, with 0 to spacing filler
    messages of another ladder of the same engine ahead of the raced step.
    Ladder 1 of a repetition is the slot SECOND_LADDER above ladder 0."""
    segment, side = CASE_SEGMENT, case.side
    builder.skew[segment] = 500
    filler = builder.instrument(segment, FILLER_SLOT)
    spacing = case.race[3] if case.race else 0
    if spacing + 1 > FILLER_SLOT or (case.ladders > 1 and spacing + 2 > SECOND_LADDER):
        raise GeneratorError("%s: spacing %d needs more slots" % (case.name, spacing))
    builder.wait(segment, SETTLE_NS)
    filler_tick = 100 if side == 0 else 3900
    for repeat in range(spacing + 1):
        instruments = [builder.instrument(segment, repeat + SECOND_LADDER * ladder)
                       for ladder in range(case.ladders)]
        messages = [instruments[ladder].add(side, tick, qty) for ladder, tick, qty in case.prelude]
        builder.flow(segment, messages, size=45, spacing=2000)
        builder.wait(segment, SETTLE_NS)

        steps = []
        for index, (ladder, op, tick, qty, flags) in enumerate(case.steps):
            if case.race and index == case.race[0]:
                for count in range(repeat):
                    steps.append(filler.add(side, filler_tick + count, 1))
            instrument = instruments[ladder]
            if op == F.MT_ADD:
                steps.append(instrument.add(side, tick, qty, flags))
            elif op == F.MT_REDUCE:
                steps.append(instrument.reduce(side, tick, qty, flags))
            else:
                steps.append(instrument.set(side, tick, qty, flags))
        builder.flow(segment, steps, size=45, spacing=SETTLE_NS)
        builder.checks.append(lambda model, slot=repeat: check_expects(model, case, slot))


def check_expects(model, case, first_slot):
    log = model.logs[2 * CASE_SEGMENT + case.side]
    for ladder, tick, qty in case.expects:
        slot = first_slot + SECOND_LADDER * ladder
        _, count, raw = log.final(slot)
        published = {}
        for index in range(count):
            level = int.from_bytes(raw[index * 8:index * 8 + 4], "big")
            published[level] = int.from_bytes(raw[index * 8 + 4:index * 8 + 8], "big")
        if published.get(tick, 0) != qty:
            raise GeneratorError("%s slot %d: the model publishes tick %d with %d, the case expects %d"
                                 % (case.name, slot, tick, published.get(tick, 0), qty))


def engine_sessions():
    sessions = {}
    for path, ladders in ((ENGINE_CASES, 1), (LADDER_CASES, 2)):
        if not os.path.exists(path):
            continue
        for name, case in parse_engine_cases(path, ladders).items():
            if name in sessions:
                raise GeneratorError("%s: case %s is also in another case file" % (path, name))
            sessions[name] = (lambda builder, case=case: engine_case_session(builder, case),
                              {"zero_limit": 1})
    return sessions


# ============================================================================
# Arbiter cases
# ============================================================================

ARBITER_CASES = os.path.join(CASES, "arbiter_model_cases.txt")
ARBITER_REGISTERS = {"GAPS": F.SEG_GAPS, "RESEQUENCES": F.SEG_RESEQUENCES,
                     "SKEW_GAPS": F.SEG_SKEW_GAPS, "DUPLICATES": F.SEG_DUPLICATES,
                     "FORWARDED": F.SEG_FORWARDED}


class ArbiterCase:
    def __init__(self, name):
        self.name = name
        self.timeout_us = None
        self.runs = []
        self.clocks = []
        self.stop_us = None
        self.stream = []
        self.expects = []


def parse_arbiter_cases(path=ARBITER_CASES):
    cases = {}
    case = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.split("#", 1)[0].split()
            if not words:
                continue
            kind, args = words[0], words[1:]
            try:
                if kind == "case":
                    if case is not None or len(args) != 1:
                        raise ValueError
                    case = ArbiterCase(args[0])
                elif case is None:
                    raise ValueError
                elif kind in ("variant", "failure"):
                    pass
                elif kind == "timeout":
                    case.timeout_us = float(args[0])
                elif kind == "run":
                    case.runs.append(("AB".index(args[0]), float(args[1]), int(args[2]), int(args[3])))
                elif kind in ("clock_stop", "clock_start"):
                    case.clocks.append((kind, "AB".index(args[0]), float(args[1])))
                elif kind == "stop":
                    case.stop_us = float(args[0])
                elif kind == "forward":
                    case.stream += [("msg", seq) for seq in range(int(args[0]), int(args[1]) + 1)]
                elif kind == "marker":
                    case.stream.append(("gap", int(args[0])))
                elif kind == "expect":
                    case.expects.append((ARBITER_REGISTERS[args[0]], int(args[1])))
                elif kind == "end":
                    if case.timeout_us is None or case.stop_us is None:
                        raise ValueError
                    cases[case.name] = case
                    case = None
                else:
                    raise ValueError
            except (ValueError, IndexError, KeyError):
                raise GeneratorError("%s:%d: cannot read %r" % (path, number, raw.strip()))
    if case is not None:
        raise GeneratorError("%s: case %s has no end line" % (path, case.name))
    return cases


def arbiter_message(instrument, numbering, seq):
    # Copies of one number carry one body, and a new numbering another.
    tick = 2000 - (seq % 40)
    kind = (seq + numbering) % 3
    if kind == 0:
        return instrument.raw(F.MT_ADD, 0, instrument.price(tick), 1 + (seq + numbering) % 50)
    if kind == 1:
        return instrument.raw(F.MT_ADD, 1, instrument.price(tick + 100), 1 + seq % 30)
    return instrument.raw(F.MT_REDUCE, 0, instrument.price(tick), 1 + seq % 7)


def arbiter_case_session(builder, case):
    segment = CASE_SEGMENT
    origin = builder.start
    instrument = builder.instrument(segment, 0)
    for kind, line, time in case.clocks:
        when = int(round(origin + time * 1000.0))
        if kind == "clock_stop":
            builder.clock_stop(2 * segment + line, when)
        else:
            builder.clock_start(2 * segment + line, when)

    # datagrams of 45 messages, back to back, in each line's own numbering
    numbering = [0, 0]
    last = [None, None]
    for line, time, first, final in sorted(case.runs, key=lambda run: run[1]):
        if last[line] is not None and first <= last[line]:
            numbering[line] += 1
        last[line] = final
        at = origin + time * 1000.0
        for seq in range(first, final + 1, F.MAX_MESSAGES):
            count = min(F.MAX_MESSAGES, final + 1 - seq)
            messages = [arbiter_message(instrument, numbering[line], seq + index)
                        for index in range(count)]
            frame = builder.feed_frame(segment, messages, seq)
            builder.put_frame(2 * segment + line, at, frame)
            at = builder.line_free[2 * segment + line]
    builder.sync(max(builder.sync(), origin + case.stop_us * 1000.0))
    builder.checks.append(lambda model: check_arbiter_case(model, case))


def check_arbiter_case(model, case):
    stream = [(item.kind, item.seq) for item in model.items[CASE_SEGMENT]]
    if stream != case.stream:
        for index, (got, want) in enumerate(zip(stream, case.stream)):
            if got != want:
                break
        else:
            index = min(len(stream), len(case.stream))
        raise GeneratorError("%s: the model's stream differs from the case at item %d: %s, case %s"
                             % (case.name, index, stream[index:index + 2], case.stream[index:index + 2]))
    # A counter that the release timing can change is left to the read,
    # which then carries no value.
    end = model.session.end
    for offset, value in case.expects:
        if not model.spread_ok(F.seg_base(CASE_SEGMENT) + offset):
            continue
        got = model.register(F.seg_base(CASE_SEGMENT) + offset, end)
        if got != value:
            raise GeneratorError("%s: register %03x reads %s in the model, the case expects %d"
                                 % (case.name, offset, got, value))


def arbiter_sessions():
    if not os.path.exists(ARBITER_CASES):
        return {}
    sessions = {}
    for name, case in parse_arbiter_cases().items():
        cycles = int(round(case.timeout_us * 93.75))
        sessions[name] = (lambda builder, case=case: arbiter_case_session(builder, case),
                          {"line_timeout": cycles, "rx_ppm": 0})
    return sessions

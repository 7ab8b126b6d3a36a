# ============================================================================
# __main__.py : gen, check and expect commands
# ============================================================================

import argparse
import sys

from . import formats as F
from .check import fmt_state
from .check import main as check_main
from .generate import GeneratorError
from .model import BOOK_MHZ_GRADE8, Model
from .session import InputError, parse_session
from .sessions import generate


def expect(session_path, out_path, slots):
    with open(session_path) as handle:
        session = parse_session(handle.read(), session_path)
    model = Model(session, slots)
    model.run_books(*model.timed_positions())
    end = session.end
    lines = ["# final state of %s, commits and SRAM clears placed by time" % session_path]

    # counters
    for segment in range(2):
        base = F.seg_base(segment)
        arbiter = model.arbiters[segment]
        lines.append("segment %d items %d" % (segment, len(arbiter.items)))
        for offset in sorted(model_counters()):
            value = model.register(base + offset, end)
            lines.append("  %-22s %s" % (model_counters()[offset], value))
        lines.append("  %-22s %s" % ("expected_seq", arbiter.expected))
        for item in arbiter.items:
            if item.kind != "msg":
                lines.append("  %-22s %s seq %s at %.0f ns" % (item.kind, item.reason or "",
                                                               item.seq, item.fwd))
    for line in range(4):
        values = []
        for offset, name in ((F.RX_FRAMES, "frames"), (F.RX_FCS_ERRORS, "fcs_errors"),
                             (F.RX_FILTERED, "filtered"), (F.RX_DATAGRAMS, "datagrams"),
                             (F.RX_BAD_DATAGRAMS, "bad_datagrams")):
            values.append("%s %s" % (name, model.register(F.rx_base(line) + offset, end)))
        lines.append("line %d %s" % (line, ", ".join(values)))

    # books
    for segment in range(2):
        for slot in range(slots):
            entry = model.logs[2 * segment].tables[slot][-1][1]
            bid = model.logs[2 * segment]
            ask = model.logs[2 * segment + 1]
            lines.append("book %d.%d code %d enable %d limit_down %d tick_size %d length %d"
                         % (segment, slot, entry.code, entry.enable, entry.limit_down,
                            entry.tick_size, entry.length))
            lines.append("  bid seq %d %s" % (bid.labels[-1], fmt_state(bid.final(slot))))
            lines.append("  ask seq %d %s" % (ask.labels[-1], fmt_state(ask.final(slot))))
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def model_counters():
    names = {F.SEG_GAPS: "gaps", F.SEG_RESEQUENCES: "resequences", F.SEG_SKEW_GAPS: "skew_gaps",
             F.SEG_DUPLICATES: "duplicates", F.SEG_FORWARDED: "forwarded",
             F.SEG_UNKNOWN: "unknown_instrument", F.SEG_OFF_BAND: "off_band",
             F.SEG_OFF_TICK: "off_tick", F.SEG_INVALID_TYPE: "invalid_type"}
    for side, prefix in ((0, "bid"), (1, "ask")):
        base = F.SEG_ENGINE[side]
        names[base + F.ENG_REDUCE_BELOW_ZERO] = prefix + "_reduce_below_zero"
        names[base + F.ENG_REDUCE_EMPTY] = prefix + "_reduce_empty"
        names[base + F.ENG_QTY_OVERFLOW] = prefix + "_qty_overflow"
        names[base + F.ENG_STALE] = prefix + "_stale"
    return names


def slot_count(text):
    slots = int(text)
    if not F.SLOTS_MIN <= slots <= F.SLOTS_MAX:
        raise argparse.ArgumentTypeError("%d is outside %d to %d" % (slots, F.SLOTS_MIN, F.SLOTS_MAX))
    return slots


def main(argv=None):
    parser = argparse.ArgumentParser(prog="lobref", allow_abbrev=False)
    commands = parser.add_subparsers(dest="command", required=True)
    gen = commands.add_parser("gen", allow_abbrev=False)
    gen.add_argument("name")
    gen.add_argument("--seed", type=int)
    gen.add_argument("-o", dest="output", required=True)
    gen.add_argument("--slots", type=slot_count, default=F.SLOTS_DEFAULT)
    check = commands.add_parser("check", allow_abbrev=False)
    check.add_argument("session")
    check.add_argument("trace")
    check.add_argument("--report")
    check.add_argument("--slots", type=slot_count, default=F.SLOTS_DEFAULT)
    check.add_argument("--book-mhz", type=float, default=BOOK_MHZ_GRADE8)
    expect_parser = commands.add_parser("expect", allow_abbrev=False)
    expect_parser.add_argument("session")
    expect_parser.add_argument("-o", dest="output", required=True)
    expect_parser.add_argument("--slots", type=slot_count, default=F.SLOTS_DEFAULT)
    args = parser.parse_args(argv)

    if args.command == "gen":
        try:
            text, _ = generate(args.name, args.seed, args.slots)
        except GeneratorError as error:
            print("error: %s" % error, file=sys.stderr)
            return 2
        with open(args.output, "w") as handle:
            handle.write(text)
        return 0
    if args.command == "check":
        return check_main(args.session, args.trace, args.report, args.slots, args.book_mhz)
    try:
        expect(args.session, args.output, args.slots)
    except (OSError, InputError) as error:
        print("error: %s" % error, file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())

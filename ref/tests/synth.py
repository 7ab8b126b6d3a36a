# ============================================================================
# synth.py : trace of an ideal device, built from the model
# ============================================================================

from bisect import bisect_right

from lobref import formats as F
from lobref.arbiter import MESSAGE
from lobref.generate import Builder, heartbeat
from lobref.model import Model
from lobref.session import parse_session

PUBLISH_PERIOD_NS = 1700
PIPELINE_NS = 300
CYCLE_PS = 10667


def record_at(model, segment, slot, time):
    sides = []
    for side in (0, 1):
        log = model.logs[2 * segment + side]
        position = max(bisect_right(log.times, time) - 1, 0)
        state, _ = log.state_at(slot, position)
        sides.append((state, log.labels[position], position))
    log = model.logs[2 * segment]
    entry, _ = log.table_at(slot, sides[0][2])
    (bid_state, bid_seq, _), (ask_state, ask_seq, _) = sides
    content = (bid_state, ask_state, entry.code, entry.limit_down, entry.tick_size)
    raw = bytearray(F.pack_record(entry.code, segment, slot, bid_state[0], ask_state[0], [], [],
                                  bid_seq, ask_seq, entry.limit_down, entry.tick_size))
    raw[5] = bid_state[1]
    raw[6] = ask_state[1]
    raw[40:120] = bid_state[2]
    raw[120:200] = ask_state[2]
    return content, bytes(raw)


def ideal_trace(text, slots=F.SLOTS_DEFAULT, book_mhz=93.75):
    session = parse_session(text)
    model = Model(session, slots, book_mhz)
    model.run_books(*model.timed_positions())
    events = []

    # receive MAC releases
    for line, entries in enumerate(model.received.entries):
        first = True
        for entry in entries:
            if entry.kind == MESSAGE:
                events.append((int(entry.mac * 1000), "msg %d %d %d" % (line, entry.seq,
                                                                        int(entry.mac * 1000))))
                if first:
                    events.append((int(entry.mac * 1000) + 1, "fifo %d 1 %d"
                                   % (line, int(entry.mac * 1000) + 1)))
                    first = False

    # engine commands, commits and clears; a commit is traced with its command,
    # and a table commit's OP_CLEAR commits as well
    message_commits = []
    for engine, log in enumerate(model.logs):
        segment, side = divmod(engine, 2)
        changed = set()
        for slot, changes in enumerate(log.changes):
            for position, _ in changes:
                changed.add((slot, position))
        time = None
        for position in range(1, len(log.labels)):
            kind, detail = log.kinds[position]
            # one command a cycle, as the engine ends them
            earliest = int(log.times[position] * 1000) + PIPELINE_NS * 1000
            time = earliest if time is None else max(earliest, time + CYCLE_PS)
            label = log.labels[position]
            if kind == "msg":
                index = log.items[position]
                command = model.decoded[segment][index]
                slot = command.slot if command.slot is not None else 0
                events.append((time, "cmd %d %d 1 %d %d 18 %d" % (engine, command.op, label, slot, time)))
                if command.slot is not None and (command.slot, position) in changed:
                    events.append((time, "commit %d %d %d %d" % (engine, command.slot, label, time)))
                    message_commits.append(time)
            elif kind == "gap":
                events.append((time, "cmd %d 4 1 %d 0 18 %d" % (engine, label, time)))
            elif kind == "commit":
                events.append((time, "cmd %d 5 0 %d %d 18 %d" % (engine, label, detail, time)))
                events.append((time, "commit %d %d %d %d" % (engine, detail, label, time)))
            elif kind == "parity":
                continue
            else:
                events.append((time, "clear %d %d %d" % (engine, label, time)))

    # conflated publishing
    tx_windows = model.timeline.resets["tx"]
    published = {}
    pub_seq = 0
    time = 5000
    last = time
    while time < session.end - 10000:
        if any(low <= time <= high for low, high in tx_windows):
            time += PUBLISH_PERIOD_NS
            continue
        if any(last < high <= time for _, high in tx_windows):
            published = {}
            pub_seq = 0
        last = time
        records = []
        for segment in range(2):
            for slot in range(slots):
                content, raw = record_at(model, segment, slot, time)
                if published.get((segment, slot)) != content and len(records) < F.RECORDS_PER_DATAGRAM:
                    published[(segment, slot)] = content
                    records.append(raw)
        if records:
            payload = F.pack_pub_header(len(records), pub_seq) + b"".join(records)
            stamp = int(time * 1000)
            events.append((stamp, "pub %d %s" % (stamp, payload.hex())))
            pub_seq += 1
        time += PUBLISH_PERIOD_NS

    # bridge responses
    for number, access in enumerate(session.config):
        stamp = (1000 + 400 * number) * 1000
        events.append((stamp, "rsp %d 0 00000000" % stamp))
    for access in session.accesses:
        state = model.timeline.domain_state(access.address, access.time)
        status = 1 if state == "down" else 0
        data = 0
        if status == 0 and not access.write:
            data = access.data if access.data is not None else (model.register(access.address, access.time) or 0)
            if access.address == F.REG_LATENCY_COUNT:
                start = max([high for _, high in model.timeline.resets["book"] if high <= access.time],
                            default=float("-inf"))
                data = sum(1 for time in message_commits if start * 1000 < time < access.time * 1000)
        stamp = int(access.time * 1000) + 600000
        events.append((stamp, "rsp %d %d %08x" % (stamp, status, data & 0xFFFFFFFF)))

    events.sort(key=lambda event: event[0])
    lines = [text for _, text in events]
    lines.append("end %d" % int(session.end * 1000))
    return "\n".join(lines) + "\n", model


def edit_records(trace, edit):
    """The trace with edit(payload, offset) applied to every published record."""
    lines = trace.splitlines()
    for number, line in enumerate(lines):
        if line.startswith("pub "):
            words = line.split()
            payload = bytearray.fromhex(words[2])
            for record in range(payload[1]):
                edit(payload, F.PUB_HEADER_BYTES + F.RECORD_BYTES * record)
            lines[number] = "pub %s %s" % (words[1], payload.hex())
    return "\n".join(lines) + "\n"


def saved_case(builder, tmp_path_factory, name):
    """Session text of a builder written to a file, and its ideal trace."""
    return saved_text(builder.finish(), tmp_path_factory, name)


def saved_text(text, tmp_path_factory, name):
    """Session text written to a file, and its ideal trace."""
    trace, _ = ideal_trace(text)
    folder = tmp_path_factory.mktemp(name)
    session_path = folder / (name + ".session")
    session_path.write_text(text)
    return folder, session_path, trace


def close_timing_builder():
    """Line B goes quiet after one datagram. With a 1,000-cycle timeout it is
    down 10.7 us later on grade 8 but 12.0 us later on grade 7. Line A then
    loses a datagram that B delivers in between, so the outcome depends on
    the book clock."""
    builder = Builder("close_timeout", 5, {"line_timeout": 1000})
    builder.flow(0, [heartbeat()] * 4, size=4, spacing=0)
    start = builder.clock[0]
    builder.skew[0] = 11200
    builder.datagram(0, [heartbeat()] * 2, start + 2000, lose=(0,))
    builder.datagram(0, [heartbeat()] * 2, start + 10500, lose=(1,))
    return builder


def hole_builder(consume=True):
    """Line B 3 us late on segment 0, and line A loses the second of four
    full datagrams of adds to one ladder."""
    builder = Builder("backlog", 3)
    builder.skew[0] = 3000
    builder.flow(0, builder.warmup(0, [0]), size=45, spacing=5000)
    builder.keepalive(0, builder.clock[0] + 20000)
    instrument = builder.instrument(0, 0)
    for number in range(4):
        at = max(builder.clock[0], builder.line_free[0])
        messages = [instrument.add(0, 2000 - number, 1 + index) for index in range(45)]
        builder.datagram(0, messages, at, lose=(0,) if number == 1 else (), consume=consume)
        builder.clock[0] = max(at, builder.line_free[0])
    return builder

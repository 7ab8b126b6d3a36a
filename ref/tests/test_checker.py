# ============================================================================
# test_checker.py : checker verdicts on good and damaged traces
# ============================================================================

import io

import pytest

from lobref import formats as F
from lobref.check import Checker
from lobref.check import main as check_main
from lobref.generate import Builder
from lobref.session import parse_session, parse_trace
from lobref.sessions import mixed_traffic
from synth import close_timing_builder, ideal_trace, saved_case


@pytest.fixture(scope="module")
def case(tmp_path_factory):
    builder = Builder("small", 7)
    builder.skew[0] = 700
    builder.flow(0, builder.warmup(0, [0, 6]), size=45, spacing=5000)
    builder.flow(0, mixed_traffic(builder, 0, [0, 6], 60), size=12, spacing=4000)
    builder.flow(1, builder.warmup(1, [2]), size=45, spacing=5000)
    text = builder.finish()
    trace, _ = ideal_trace(text)
    folder = tmp_path_factory.mktemp("checker")
    session_path = folder / "small.session"
    session_path.write_text(text)
    return folder, session_path, trace


def run(case, trace_text, name="trace"):
    folder, session_path, _ = case
    trace_path = folder / name
    trace_path.write_text(trace_text)
    out = io.StringIO()
    code = check_main(str(session_path), str(trace_path), str(folder / (name + ".report")), out=out)
    return code, out.getvalue().splitlines()


def test_ideal_trace_passes(case):
    code, lines = run(case, case[2])
    assert code == 0
    passed, failed = lines[-1].split(" passed, ")
    assert int(passed) > 50 and failed == "0 failed"


def flip_quantity(trace):
    lines = trace.splitlines()
    for number, line in enumerate(lines):
        if not line.startswith("pub "):
            continue
        words = line.split()
        payload = bytearray.fromhex(words[2])
        for record in range(payload[1]):
            base = F.PUB_HEADER_BYTES + F.RECORD_BYTES * record
            if payload[base + 5] > 0:
                payload[base + 47] ^= 0x01
                lines[number] = "pub %s %s" % (words[1], payload.hex())
                return "\n".join(lines) + "\n"
    raise AssertionError("no record with a bid level")


def test_flipped_quantity_byte_fails(case):
    code, lines = run(case, flip_quantity(case[2]), "flipped")
    assert code == 1
    assert lines[-1].endswith(" passed, 1 failed")
    assert any("bid model at seq" in line for line in lines)


def test_malformed_line_is_unusable(case):
    code, lines = run(case, case[2].replace("\nend ", "\ncmd 0 1\nend "), "malformed")
    assert code == 2 and "malformed cmd line" in lines[0]


def test_unknown_event_is_unusable(case):
    code, lines = run(case, "hello 1 2\n" + case[2], "unknown")
    assert code == 2 and "unknown trace event" in lines[0]


def test_truncated_trace_is_unusable(case):
    text = "\n".join(line for line in case[2].splitlines() if not line.startswith("end ")) + "\n"
    code, lines = run(case, text, "truncated")
    assert code == 2 and "no end line" in lines[0]


def test_missing_commands_are_unusable(case):
    text = "\n".join(line for line in case[2].splitlines() if not line.startswith("cmd ")) + "\n"
    code, _ = run(case, text, "nocmd")
    assert code == 2


def test_missing_file_is_unusable(case):
    folder, session_path, _ = case
    out = io.StringIO()
    assert check_main(str(session_path), str(folder / "absent"), out=out) == 2


def test_wrong_read_value_fails(case):
    lines = case[2].splitlines()
    rsps = [number for number, line in enumerate(lines) if line.startswith("rsp ")]
    words = lines[rsps[-1]].split()
    lines[rsps[-1]] = "rsp %s 0 %08x" % (words[1], int(words[3], 16) ^ 1)
    code, out = run(case, "\n".join(lines) + "\n", "badread")
    assert code == 1 and any("read" in line and "expected" in line for line in out)


def test_skipped_publish_sequence_fails(case):
    lines = case[2].splitlines()
    pubs = [number for number, line in enumerate(lines) if line.startswith("pub ")]
    del lines[pubs[1]]
    code, out = run(case, "\n".join(lines) + "\n", "skipped")
    assert code == 1 and any("publish sequence" in line for line in out)


def test_backward_sequence_point_fails(case):
    # publish the first datagram holding a filled book of slot 0 again,
    # numbered in order, after the last datagram
    lines = case[2].splitlines()
    pubs = [number for number, line in enumerate(lines) if line.startswith("pub ")]
    early = None
    for number in pubs:
        payload = bytes.fromhex(lines[number].split()[2])
        for record in range(payload[1]):
            base = F.PUB_HEADER_BYTES + F.RECORD_BYTES * record
            if payload[base + 7] == 0 and payload[base + 5] > 0:
                early = bytearray(payload[:F.PUB_HEADER_BYTES] + payload[base:base + F.RECORD_BYTES])
                early[1] = 1
                break
        if early:
            break
    last = bytes.fromhex(lines[pubs[-1]].split()[2])
    early[8:16] = (int.from_bytes(last[8:16], "big") + 1).to_bytes(8, "big")
    stamp = int(lines[pubs[-1]].split()[1]) + 1000
    lines.insert(pubs[-1] + 1, "pub %d %s" % (stamp, early.hex()))
    code, out = run(case, "\n".join(lines) + "\n", "backwards")
    assert code == 1 and any("went backwards" in line for line in out)


def test_close_timing_is_unusable(tmp_path):
    builder = close_timing_builder()
    builder.end = max(builder.line_free) + 50000
    session_path = tmp_path / "close.session"
    session_path.write_text(builder.render(fill=False))
    trace_path = tmp_path / "close.trace"
    trace_path.write_text("end %d\n" % (builder.end * 1000))
    out = io.StringIO()
    assert check_main(str(session_path), str(trace_path), out=out) == 2
    assert "timing decisions closer than" in out.getvalue()


def test_missing_final_publication_fails(case):
    # drop every publication after the last change of slot 0, segment 0
    lines = case[2].splitlines()
    keep = []
    last_with_slot = None
    for number, line in enumerate(lines):
        if line.startswith("pub "):
            payload = bytes.fromhex(line.split()[2])
            places = [payload[F.PUB_HEADER_BYTES + F.RECORD_BYTES * record + 7]
                      for record in range(payload[1])]
            if 0 in places:
                last_with_slot = number
    for number, line in enumerate(lines):
        if number != last_with_slot:
            keep.append(line)
    code, out = run(case, "\n".join(keep) + "\n", "nofinal")
    assert code == 1 and any("final state of segment 0 slot 0" in line for line in out)


# ============================================================================
# Commits of table reloads
# ============================================================================

@pytest.fixture(scope="module")
def reload_case(tmp_path_factory):
    builder = Builder("reload", 11)
    builder.flow(0, builder.warmup(0, [0, 6]), size=45, spacing=5000)
    builder.flow(1, builder.warmup(1, [2]), size=45, spacing=5000)
    builder.sync()
    at = builder.clock[0] + 5000
    for address, value in builder.table_writes(builder.instrument(0, 6))[:-1]:
        builder.write(at, address, value)
        at += 1000
    builder.clock[0] = at + 5000

    # The reduce of an empty bid level changes no record, so the next commit
    # on the bid engine is the reload's, which carries the reduce's number.
    first = builder.instrument(0, 0)
    start = builder.clock[0]
    builder.datagram(0, [first.reduce(0, 100, 5)])
    builder.write(start + 2500, F.seg_base(0) + F.SEG_COMMIT, 6)
    builder.clock[0] = start + 20000
    builder.flow(0, mixed_traffic(builder, 0, [0, 6], 30), size=10, spacing=4000)
    text = builder.finish()
    trace, _ = ideal_trace(text)
    folder = tmp_path_factory.mktemp("reload")
    session_path = folder / "reload.session"
    session_path.write_text(text)
    return folder, session_path, trace


def test_reload_commit_stays_with_its_clear(reload_case):
    session = parse_session(reload_case[1].read_text())
    checker = Checker(session, parse_trace(reload_case[2]), F.SLOTS_DEFAULT, 93.75)
    result = checker.run()
    assert result.failed == 0
    clears = [key for key, (_, message) in checker.commit_of.items() if not message]
    assert len([key for key in clears if key[0] in (0, 1)]) == 2 * F.SLOTS_DEFAULT + 2
    assert checker.latency_max[0] < 1000


def test_commit_of_another_command_fails(reload_case):
    lines = reload_case[2].splitlines()
    number = next(number for number, line in enumerate(lines) if line.startswith("commit 0 "))
    words = lines[number].split()
    words[3] = str(int(words[3]) + 1)
    lines[number] = " ".join(words)
    code, out = run(reload_case, "\n".join(lines) + "\n", "foreign")
    assert code == 1 and any("follows the command of" in line for line in out)


def test_latency_count_with_clear_commits_fails(reload_case):
    lines = reload_case[2].splitlines()
    clear_commits = sum(1 for line in lines if line.startswith("cmd ") and line.split()[2] == "5")
    number = max(number for number, line in enumerate(lines) if line.startswith("rsp "))
    words = lines[number].split()
    lines[number] = "rsp %s 0 %08x" % (words[1], int(words[3], 16) + clear_commits)
    code, out = run(reload_case, "\n".join(lines) + "\n", "counted")
    assert code == 1 and any("3001" in line and "from the trace" in line for line in out)


# ============================================================================
# Counters around an SRAM clear
# ============================================================================

@pytest.fixture(scope="module")
def sram_case(tmp_path_factory):
    builder = Builder("sram_clear", 13)
    builder.flow(0, builder.warmup(0, [0], depth=10), size=45, spacing=5000)
    builder.flow(1, builder.warmup(1, [2]), size=45, spacing=5000)
    builder.sync()
    first = builder.instrument(0, 0)
    center = first.center()
    messages = []
    for _ in range(6):
        for offset in range(1, 11):
            messages.append(first.reduce(0, center - offset, 1))
    start = builder.clock[0]
    builder.flow(0, messages, size=4)
    builder.reset("sram", int((start + builder.clock[0]) / 2), 1000)
    text = builder.finish()
    trace, _ = ideal_trace(text)
    folder = tmp_path_factory.mktemp("sram_clear")
    session_path = folder / "sram_clear.session"
    session_path.write_text(text)
    return folder, session_path, trace


def test_counter_behind_an_sram_clear_is_left_to_the_trace(sram_case):
    session = parse_session(sram_case[1].read_text())
    traced = {access.address for access in session.accesses if access.from_trace}
    address = F.seg_base(0) + F.SEG_ENGINE[0] + F.ENG_REDUCE_EMPTY
    assert address in traced and F.REG_ID not in traced
    code, lines = run(sram_case, sram_case[2])
    assert code == 0


def test_counter_behind_an_sram_clear_is_checked(sram_case):
    session = parse_session(sram_case[1].read_text())
    address = F.seg_base(0) + F.SEG_ENGINE[0] + F.ENG_REDUCE_EMPTY
    position = [access.address for access in session.accesses].index(address)
    lines = sram_case[2].splitlines()
    rsps = [number for number, line in enumerate(lines) if line.startswith("rsp ")]
    number = rsps[len(session.config) + position]
    words = lines[number].split()
    lines[number] = "rsp %s 0 %08x" % (words[1], int(words[3], 16) - 1)
    code, out = run(sram_case, "\n".join(lines) + "\n", "short")
    assert code == 1 and any("%04x" % address in line and "from the trace" in line for line in out)


def test_session_value_against_the_placed_model(sram_case):
    # a value written by a generator that placed the clear elsewhere
    address = F.seg_base(0) + F.SEG_ENGINE[0] + F.ENG_REDUCE_EMPTY
    text = sram_case[1].read_text()
    lines = text.splitlines()
    rsps = sram_case[2].splitlines()
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["read"] and int(words[2], 16) == address:
            session = parse_session(text)
            position = [access.address for access in session.accesses].index(address)
            rsp = [item for item in rsps if item.startswith("rsp ")][len(session.config) + position]
            lines[number] = "read %s %s %08x" % (words[1], words[2], int(rsp.split()[3], 16) + 1)
    folder = sram_case[0]
    wrong = folder / "wrong.session"
    wrong.write_text("\n".join(lines) + "\n")
    (folder / "wrong.trace").write_text(sram_case[2])
    out = io.StringIO()
    code = check_main(str(wrong), str(folder / "wrong.trace"), out=out)
    assert code == 1 and "the model placed by the trace" in out.getvalue()


def line_time(line):
    words = line.split()
    return int(words[1] if words[0] in ("pub", "badpub", "rsp", "end") else words[-1])


def delay_command(trace, engine, delay_ps):
    """Move the last committed command of an engine later, with its commit."""
    lines = trace.splitlines()
    last = max(number for number, line in enumerate(lines) if line.startswith("commit %d " % engine))
    moved = []
    for number in (last - 1, last):
        words = lines[number].split()
        assert words[0] in ("cmd", "commit") and int(words[1]) == engine
        words[-1] = str(int(words[-1]) + delay_ps)
        moved.append(" ".join(words))
    lines = lines[:last - 1] + lines[last + 1:] + moved
    lines.sort(key=line_time)
    return "\n".join(lines) + "\n"


def test_one_slow_main_message_fails(case):
    code, lines = run(case, delay_command(case[2], 0, 100000), "on_time")
    assert code == 0 and any("0 above 600 ns" in line for line in lines)
    code, lines = run(case, delay_command(case[2], 0, 250000), "slow")
    assert code == 1
    assert lines[-1].endswith(" passed, 1 failed")
    assert any("1 messages above 600 ns in the main histogram" in line for line in lines)


# ============================================================================
# Numbers reused after a restart
# ============================================================================

@pytest.fixture(scope="module")
def restart_case(tmp_path_factory):
    # Line B runs 40 us late, and the restart at 1 reuses every number of
    # the old numbering well inside the time a copy can wait.
    builder = Builder("restart", 17)
    builder.skew[0] = 40000
    builder.flow(0, builder.warmup(0, [0, 6]), size=45, spacing=5000)
    builder.flow(0, mixed_traffic(builder, 0, [0, 6], 270), size=45)
    builder.seq[0] = 1
    builder.flow(0, mixed_traffic(builder, 0, [0, 6], 270), size=45)
    builder.flow(1, builder.warmup(1, [2]), size=45, spacing=5000)
    return saved_case(builder, tmp_path_factory, "restart")


def last_commit_seq(trace, engine):
    commits = [line.split() for line in trace.splitlines() if line.startswith("commit %d " % engine)]
    return int(commits[-1][3])


def test_reused_number_timed_from_its_own_copy(restart_case):
    session = parse_session(restart_case[1].read_text())
    checker = Checker(session, parse_trace(restart_case[2]), F.SLOTS_DEFAULT, 93.75)
    result = checker.run()
    assert checker.model.arbiters[0].counts["resequences"]
    assert result.failed == 0
    assert checker.latency_max[0] < 600 and checker.latency_count[1] == 0


def test_late_reused_number_fails(restart_case):
    trace = restart_case[2]
    seq = last_commit_seq(trace, 0)
    copies = [line for line in trace.splitlines() if line.startswith("msg 0 %d " % seq)]
    assert len(copies) == 2
    code, lines = run(restart_case, delay_command(trace, 0, 250000), "late_reused")
    assert code == 1
    assert lines[-1].endswith(" passed, 1 failed")
    assert any("1 messages above 600 ns in the main histogram, segment 0 seq %d " % seq in line
               for line in lines)


def test_latency_max_saturates_at_its_width(case, monkeypatch):
    session = parse_session(case[1].read_text())
    checker = Checker(session, parse_trace(case[2]), F.SLOTS_DEFAULT, 93.75)
    checker.run()
    monkeypatch.setattr(checker.monitor, "span", lambda address, time, response: (1818, 1818))
    access = next(access for access in session.accesses if access.address == F.REG_LATENCY_COUNT)
    access.address = F.REG_LATENCY_MAX
    assert checker.traced_value(access, 0) == (1818, 1818)
    monkeypatch.setattr("lobref.check.LATENCY_MAX_BITS", 10)
    assert checker.traced_value(access, 0) == (1023, 1023)


def test_message_without_a_copy_before_its_command_fails(case):
    # Line B runs 700 ns late, so once line A's copy is gone no copy of the
    # message precedes its command.
    lines = case[2].splitlines()
    number = next(number for number, line in enumerate(lines) if line.startswith("msg 0 "))
    del lines[number]
    code, out = run(case, "\n".join(lines) + "\n", "no_copy")
    assert code == 1
    assert any("1 forwarded messages have no msg line to time them from" in line for line in out)

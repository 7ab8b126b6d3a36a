# ============================================================================
# test_checker.py : checker verdicts on good and damaged traces
# ============================================================================

import io

import pytest

from lobref import formats as F
from lobref.check import main as check_main
from lobref.generate import Builder
from lobref.sessions import mixed_traffic
from synth import close_timing_builder, ideal_trace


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

# ============================================================================
# test_model.py : receive stage, registers and recovery worked by hand
# ============================================================================

from lobref import formats as F
from lobref.arbiter import HEADER, MESSAGE
from lobref.check import Checker
from lobref.model import Model, Timeline
from lobref.session import parse_session, parse_trace
from synth import hole_builder, ideal_trace


def feed(segment, seq, count, **options):
    payload = F.pack_feed_header(segment, count, seq) + \
        b"".join(F.pack_message(F.MT_HEARTBEAT, 0, 0, 0, 0, 0) for _ in range(count))
    return F.build_frame(payload, F.UDP_PORT_BASE + segment, **options)


def session(lines):
    head = ["config %04x %08x" % (F.seg_base(0) + F.SEG_LINE_TIMEOUT, 8000)]
    return parse_session("\n".join(head + lines) + "\n")


def test_release_times_and_counters():
    good = feed(0, 10, 2)
    text = ["frame 0 1000 %s" % good.hex(),
            "frame 0 3000 %s" % feed(0, 12, 1, corrupt_fcs=True).hex(),
            "frame 0 5000 %s" % feed(0, 12, 1, corrupt_ip_checksum=True).hex(),
            "frame 0 7000 %s" % feed(0, 12, 1).hex(),
            "clock_stop 0 7100",
            "clock_start 0 20000",
            "frame 0 20500 %s" % feed(0, 12, 1).hex(),
            "frame 0 22000 %s" % feed(0, 13, 1).hex(),
            "end 60000"]
    model = Model(session(text))
    entries = model.received.entries[0]

    # 126-byte frame ends 1,072 ns after its preamble starts; the header is
    # released 58 bytes later and each message 32 bytes after that
    wire_end = 1000 + (8 + len(good)) * 8
    assert [(entry.kind, entry.seq, entry.avail) for entry in entries[:3]] == [
        (HEADER, 10, wire_end + 464 + 100), (MESSAGE, 10, wire_end + 720 + 100),
        (MESSAGE, 11, wire_end + 976 + 100)]

    # cut by the clock stop, then lost in the 1 us recovery after the restart
    assert [entry.seq for entry in entries if entry.kind == HEADER] == [10, 13]
    counters = model.received.counters[0]
    assert len(counters["fcs_errors"]) == 1 and len(counters["filtered"]) == 1
    assert model.register(F.rx_base(0) + F.RX_DATAGRAMS, 60000) == 1
    assert model.register(F.rx_base(0) + F.RX_FCS_ERRORS, 60000) == 0
    assert [(item.kind, item.seq) for item in model.items[0]] == [
        ("msg", 10), ("msg", 11), ("gap", 12), ("msg", 13)]


def test_access_states():
    text = ["reset rx1 100000 10000", "clock_stop 2 200000", "clock_start 2 300000", "end 400000"]
    timeline = Timeline(session(text), F.SLOTS_DEFAULT)
    assert timeline.domain_state(F.rx_base(1), 99000) == "before"
    assert timeline.domain_state(F.rx_base(1), 105000) == "down"
    assert timeline.domain_state(F.rx_base(1), 109000) == "before"
    assert timeline.domain_state(F.rx_base(1), 110500) == "after"
    assert timeline.domain_state(F.rx_base(1), 115000) == "up"
    assert timeline.domain_state(F.rx_base(2), 250000) == "down"
    assert timeline.domain_state(F.rx_base(0), 250000) == "up"
    assert timeline.domain_state(F.REG_SCRATCH, 105000) == "up"


def test_writes_to_a_down_domain_have_no_effect():
    text = ["clock_stop 1 1000",
            "write 5000 %04x 00004e2a" % (F.rx_base(1) + F.RX_UDP_PORT),
            "write 6000 %04x 00004e2b" % (F.rx_base(0) + F.RX_UDP_PORT),
            "end 20000"]
    timeline = Timeline(session(text), F.SLOTS_DEFAULT)
    assert timeline.port_at(1, 19000) == 20000
    assert timeline.port_at(0, 19000) == 0x4E2B


def test_recovery_histogram_takes_the_backlog():
    text = hole_builder(consume=False).finish()
    trace, _ = ideal_trace(text)
    checker = Checker(parse_session(text), parse_trace(trace), F.SLOTS_DEFAULT, 93.75)
    result = checker.run()
    assert result.failed == 0
    assert checker.latency_count[1] >= 45
    assert checker.latency_max[1] > 3000
    assert checker.latency_max[0] < 600

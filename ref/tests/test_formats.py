# ============================================================================
# test_formats.py : record encoding and checksums worked by hand
# ============================================================================

from lobref import formats as F


def test_record_bytes():
    raw = F.pack_record(0x01020304, 1, 5, True, False, [(0x10, 0x20), (0x0F, 0x1)], [(0x11, 0x7)],
                        0x1122334455667788, 9, -2, 65535)
    want = bytes.fromhex(
        "01020304" "01" "02" "01" "25"
        "1122334455667788" "0000000000000009"
        "fffffffffffffffe" "0000ffff" "00000000"
        "0000001000000020" "0000000f00000001") + bytes(64) + \
        bytes.fromhex("0000001100000007") + bytes(72)
    assert len(raw) == F.RECORD_BYTES
    assert raw == want


def test_record_round_trip():
    raw = F.pack_record(7, 0, 23, False, True, [], [(4095, 0xFFFFFFFF)], 0, 2 ** 64 - 1,
                        -(2 ** 63), 1)
    record = F.unpack_record(raw)
    assert record["stale"] == 2 and record["place"] == 23 and record["ask_count"] == 1
    assert record["ask_seq"] == 2 ** 64 - 1 and record["limit_down"] == -(2 ** 63)
    assert record["ask_levels"][:8] == bytes.fromhex("00000fffffffffff")


def test_pub_header_bytes():
    assert F.pack_pub_header(3, 258) == bytes.fromhex("0103000000000000" "0000000000000102")


def test_fcs_check_value():
    # CRC-32 of the ASCII digits 1 to 9 is CBF43926, sent low byte first
    assert F.fcs(b"123456789") == bytes.fromhex("2639f4cb")


def test_ip_checksum_example():
    header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
    assert F.ip_checksum(header) == 0xB861
    fixed = header[:10] + bytes.fromhex("b861") + header[12:]
    assert F.ip_checksum(fixed) == 0


def test_built_frame_layout():
    payload = F.pack_feed_header(1, 2, 77) + F.pack_message(1, 0, 1, 5, -3, 9) + \
        F.pack_message(4, 0, 0, 0, 0, 0)
    frame = F.build_frame(payload, 20001)
    assert len(frame) == 14 + 20 + 8 + 16 + 64 + 4
    assert frame[12:14] == b"\x08\x00" and frame[14] == 0x45
    assert F.ip_checksum(frame[14:34]) == 0
    assert frame[36:38] == (20001).to_bytes(2, "big")
    assert frame[38:40] == (8 + 16 + 64).to_bytes(2, "big")
    assert F.fcs_ok(frame)
    verdict, seq, messages = F.filter_frame(frame, 20001, 1)
    assert verdict == F.FILTER_OK and seq == 77 and messages[0] == (1, 0, 1, 5, -3, 9)


def test_short_frame_is_padded():
    frame = F.build_frame(F.pack_feed_header(0, 0, 5), 20000)
    assert len(frame) == 64 and F.fcs_ok(frame)
    assert F.filter_frame(frame, 20000, 0)[:2] == (F.FILTER_OK, 5)


def test_filter_verdicts():
    payload = F.pack_feed_header(0, 1, 9) + F.pack_message(1, 0, 0, 1, 2, 3)
    assert F.filter_frame(F.build_frame(payload, 20000, corrupt_fcs=True), 20000, 0)[0] == F.FILTER_FCS
    for options in ({"corrupt_ip_checksum": True}, {"ethertype": 0x86DD}, {"protocol": 6},
                    {"flags_fragment": 0x2000}):
        assert F.filter_frame(F.build_frame(payload, 20000, **options), 20000, 0)[0] == F.FILTER_FILTERED
    assert F.filter_frame(F.build_frame(payload, 20005), 20000, 0)[0] == F.FILTER_FILTERED
    assert F.filter_frame(F.build_frame(payload, 20000), 20000, 1)[0] == F.FILTER_BAD
    assert F.filter_frame(F.build_frame(payload, 20000, udp_length=99), 20000, 0)[0] == F.FILTER_BAD
    wrong_version = F.pack_feed_header(0, 1, 9, version=2) + F.pack_message(1, 0, 0, 1, 2, 3)
    assert F.filter_frame(F.build_frame(wrong_version, 20000), 20000, 0)[0] == F.FILTER_BAD

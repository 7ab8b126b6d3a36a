# ============================================================================
# formats.py : feed, publish and register formats
# ============================================================================

import struct
import zlib

# ============================================================================
# Sizes
# ============================================================================

SLOTS_DEFAULT = 26
SLOTS_MIN = 24
SLOTS_MAX = 31
LEVELS = 10
TICKS = 4096
QTY_MAX = 0xFFFFFFFF
SEQ_MASK = (1 << 64) - 1
FIFO_ENTRIES = 512
FIFO_FULL_LEVEL = 271
MAX_MESSAGES = 45

FEED_VERSION = 1
FEED_HEADER_BYTES = 16
MESSAGE_BYTES = 32
PUB_HEADER_BYTES = 16
RECORD_BYTES = 200
RECORDS_PER_DATAGRAM = 7

ETH_BYTES = 14
IP_BYTES = 20
UDP_BYTES = 8
PREAMBLE_BYTES = 8
IFG_BYTES = 12
MIN_FRAME_BYTES = 60
BYTE_NS = 8.0

# ============================================================================
# Message types and engine operations
# ============================================================================

MT_INVALID = 0
MT_ADD = 1
MT_REDUCE = 2
MT_REFRESH = 3
MT_HEARTBEAT = 4

FLAG_BEGIN = 1
FLAG_END = 2

OP_NONE = 0
OP_ADD = 1
OP_REDUCE = 2
OP_SET = 3
OP_GAP = 4
OP_CLEAR = 5

# ============================================================================
# Register map
# ============================================================================

DOMAIN_BRIDGE = 0x0
DOMAIN_BOOK = 0x3
DOMAIN_SRAM = 0x8
DOMAIN_TX = 0x9

REG_ID = 0x0000
REG_SCRATCH = 0x0001
REG_DOMAIN_UP = 0x0002
REG_SOFT_RESET = 0x0003
REG_BUS_ERRORS = 0x0004
BRIDGE_ID = 0x4C4F4231

SEG_SHADOW_CODE = 0x000
SEG_SHADOW_LD_LO = 0x001
SEG_SHADOW_LD_HI = 0x002
SEG_SHADOW_TICK = 0x003
SEG_SHADOW_LENGTH = 0x004
SEG_SHADOW_RECIPROCAL = 0x005
SEG_SHADOW_ENABLE = 0x006
SEG_COMMIT = 0x007
SEG_TABLE = 0x100
SEG_LINE_TIMEOUT = 0x200
SEG_LINE_STATUS = 0x201
SEG_EXPECTED_LO = 0x202
SEG_EXPECTED_HI = 0x203
SEG_GAPS = 0x210
SEG_RESEQUENCES = 0x211
SEG_SKEW_GAPS = 0x212
SEG_DUPLICATES = 0x213
SEG_FORWARDED = 0x214
SEG_UNKNOWN = 0x220
SEG_OFF_BAND = 0x221
SEG_OFF_TICK = 0x222
SEG_INVALID_TYPE = 0x223
SEG_ENGINE = (0x230, 0x240)
ENG_REDUCE_BELOW_ZERO = 0x0
ENG_REDUCE_EMPTY = 0x1
ENG_QTY_OVERFLOW = 0x2
ENG_RECENTERS = 0x3
ENG_REFILLS = 0x4
ENG_MAX_SERVICE = 0x5
ENG_STALE = 0x6

RX_UDP_PORT = 0x000
RX_FRAMES = 0x010
RX_FCS_ERRORS = 0x011
RX_FILTERED = 0x012
RX_DATAGRAMS = 0x013
RX_BAD_DATAGRAMS = 0x014
RX_OVERRUNS = 0x015
UDP_PORT_BASE = 20000

SRAM_PARITY_ERRORS = 0x013
REG_PARITY_ERRORS = (DOMAIN_SRAM << 12) + SRAM_PARITY_ERRORS

MON_LATENCY_MAX = 0x000
MON_LATENCY_COUNT = 0x001
MON_LATENCY_BIN = 0x100
LATENCY_BINS = 64
REG_LATENCY_MAX = (DOMAIN_BOOK << 12) + MON_LATENCY_MAX
REG_LATENCY_COUNT = (DOMAIN_BOOK << 12) + MON_LATENCY_COUNT
REG_LATENCY_BIN = (DOMAIN_BOOK << 12) + MON_LATENCY_BIN

# registers whose value the checker takes from the trace
TRACE_REGISTERS = frozenset({REG_LATENCY_COUNT})

TX_SRC_MAC_LO = 0x000
TX_SRC_MAC_HI = 0x001
TX_DST_MAC_LO = 0x002
TX_DST_MAC_HI = 0x003
TX_SRC_IP = 0x004
TX_DST_IP = 0x005
TX_PORTS = 0x006


def seg_base(segment):
    return (1 + segment) << 12


def rx_base(line):
    return (4 + line) << 12


def reciprocal(tick_size):
    return -(-(1 << 28) // tick_size)


def domain_of(address):
    top = address >> 12
    if top == 0:
        return "usb"
    if top in (1, 2, 3):
        return "book"
    if 4 <= top <= 7:
        return "rx%d" % (top - 4)
    if top == 8:
        return "sram"
    if top == 9:
        return "tx"
    return None


# ============================================================================
# Checksums
# ============================================================================

def fcs(data):
    return struct.pack("<I", zlib.crc32(data) & 0xFFFFFFFF)


def fcs_ok(frame):
    return len(frame) >= 4 and fcs(frame[:-4]) == frame[-4:]


def ip_checksum(header):
    total = 0
    for index in range(0, len(header), 2):
        total += (header[index] << 8) | header[index + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


# ============================================================================
# Feed messages and datagrams
# ============================================================================

def pack_message(mtype, side, flags, code, price, qty):
    return struct.pack(">BBBBIqI12x", mtype & 0xFF, side & 0xFF, flags & 0xFF,
                       0, code & 0xFFFFFFFF, price, qty & 0xFFFFFFFF)


def unpack_message(raw):
    type_byte, side_byte, flags, _, code, price, qty = struct.unpack_from(">BBBBIqI", raw)
    mtype = type_byte if 1 <= type_byte <= 4 and side_byte <= 1 else MT_INVALID
    return (mtype, side_byte & 1, flags & 3, code, price, qty)


def pack_feed_header(segment, count, seq, version=FEED_VERSION):
    return struct.pack(">BBHIQ", version, segment, count, 0, seq & SEQ_MASK)


def mac_bytes(value):
    return value.to_bytes(6, "big")


def build_frame(payload, dst_port, src_port=30000, src_ip=0x0A000001,
                dst_ip=0xEF000001, src_mac=0x020000000001,
                dst_mac=0x01005E000001, ttl=8, flags_fragment=0x4000,
                protocol=17, ethertype=0x0800, corrupt_ip_checksum=False,
                corrupt_fcs=False, udp_length=None):
    udp_len = UDP_BYTES + len(payload) if udp_length is None else udp_length
    total = IP_BYTES + UDP_BYTES + len(payload)
    ip = bytearray(struct.pack(">BBHHHBBHII", 0x45, 0, total, 0, flags_fragment,
                               ttl, protocol, 0, src_ip, dst_ip))
    checksum = ip_checksum(bytes(ip))
    if corrupt_ip_checksum:
        checksum ^= 0x0101
    struct.pack_into(">H", ip, 10, checksum)
    udp = struct.pack(">HHHH", src_port, dst_port, udp_len, 0)
    body = mac_bytes(dst_mac) + mac_bytes(src_mac) + struct.pack(">H", ethertype)
    body += bytes(ip) + udp + payload
    if len(body) < MIN_FRAME_BYTES:
        body += bytes(MIN_FRAME_BYTES - len(body))
    check = fcs(body)
    if corrupt_fcs:
        check = bytes([check[0] ^ 0x55]) + check[1:]
    return body + check


def wire_ns(frame_bytes):
    return (PREAMBLE_BYTES + frame_bytes) * BYTE_NS


# ============================================================================
# Receive filter
# ============================================================================

FILTER_OK = "ok"
FILTER_FCS = "fcs"
FILTER_FILTERED = "filtered"
FILTER_BAD = "bad"


def filter_frame(frame, port, segment):
    """Return (verdict, seq, messages) for one complete frame."""
    if not fcs_ok(frame):
        return FILTER_FCS, None, None
    data = frame[:-4]
    if len(data) < ETH_BYTES + IP_BYTES + UDP_BYTES:
        return FILTER_FILTERED, None, None
    ethertype = struct.unpack_from(">H", data, 12)[0]
    ip = data[ETH_BYTES:ETH_BYTES + IP_BYTES]
    if ethertype != 0x0800 or ip[0] != 0x45 or ip_checksum(ip) != 0:
        return FILTER_FILTERED, None, None
    fragment = struct.unpack_from(">H", ip, 6)[0]
    if ip[9] != 17 or (fragment & 0x3FFF) != 0:
        return FILTER_FILTERED, None, None
    udp_at = ETH_BYTES + IP_BYTES
    dst_port, udp_len = struct.unpack_from(">HH", data, udp_at + 2)
    if dst_port != port:
        return FILTER_FILTERED, None, None
    payload = data[udp_at + UDP_BYTES:]
    if len(payload) < FEED_HEADER_BYTES:
        return FILTER_BAD, None, None
    version, seg, count, _, seq = struct.unpack_from(">BBHIQ", payload)
    if (version != FEED_VERSION or seg != segment or count > MAX_MESSAGES
            or udp_len != UDP_BYTES + FEED_HEADER_BYTES + MESSAGE_BYTES * count
            or len(payload) < FEED_HEADER_BYTES + MESSAGE_BYTES * count):
        return FILTER_BAD, None, None
    messages = [unpack_message(payload[FEED_HEADER_BYTES + MESSAGE_BYTES * index:])
                for index in range(count)]
    return FILTER_OK, seq, messages


# ============================================================================
# Snapshot records
# ============================================================================

def pack_levels(levels):
    out = bytearray(LEVELS * 8)
    for index, (tick, qty) in enumerate(levels[:LEVELS]):
        struct.pack_into(">II", out, index * 8, tick, qty)
    return bytes(out)


def pack_record(code, segment, slot, bid_stale, ask_stale, bid_levels,
                ask_levels, bid_seq, ask_seq, limit_down, tick_size):
    head = struct.pack(">IBBBBQQqII", code & 0xFFFFFFFF,
                       (1 if bid_stale else 0) | (2 if ask_stale else 0),
                       len(bid_levels), len(ask_levels), segment * 32 + slot,
                       bid_seq & SEQ_MASK, ask_seq & SEQ_MASK, limit_down,
                       tick_size, 0)
    return head + pack_levels(bid_levels) + pack_levels(ask_levels)


def unpack_record(raw):
    code, stale, bid_count, ask_count, place, bid_seq, ask_seq, limit_down, \
        tick_size, zero = struct.unpack_from(">IBBBBQQqII", raw)
    return {
        "code": code, "stale": stale, "bid_count": bid_count,
        "ask_count": ask_count, "segment": place >> 5, "slot": place & 31,
        "place": place, "bid_seq": bid_seq, "ask_seq": ask_seq,
        "limit_down": limit_down, "tick_size": tick_size, "zero": zero,
        "bid_levels": bytes(raw[40:120]), "ask_levels": bytes(raw[120:200]),
    }


def pack_pub_header(count, pub_seq):
    return struct.pack(">BB6xQ", 1, count, pub_seq)


def unpack_pub_header(raw):
    version, count = raw[0], raw[1]
    return version, count, bytes(raw[2:8]), struct.unpack_from(">Q", raw, 8)[0]

================================================
Depth-of-Book Appliance Interface Specification
================================================

1 Feed Datagrams
================

Each feed line carries Ethernet II frames with an IPv4 header of 20 bytes
and a UDP header. A frame is accepted when its frame check sequence is
correct, its EtherType is 0x0800, its IPv4 header has IHL 5, a correct
header checksum, protocol 17 and no fragmentation, and its UDP destination
port equals the line's port register. The destination MAC address and the
UDP checksum are not checked. All fields below are big-endian.

.. list-table:: Feed datagram header (16 bytes)
   :header-rows: 1

   * - Bytes
     - Field
     - Rule
   * - 0
     - version
     - must be 1
   * - 1
     - segment
     - must equal the line's segment
   * - 2..3
     - message count
     - 0 to 45, and the UDP length must be 8 + 16 + 32 * count
   * - 4..7
     - reserved
     - ignored
   * - 8..15
     - sequence number of the first message
     - message i carries this number plus i

.. list-table:: Feed message (32 bytes)
   :header-rows: 1

   * - Bytes
     - Field
     - Rule
   * - 0
     - type
     - 1 add, 2 reduce, 3 level refresh, 4 heartbeat; any other value is
       counted and changes no book
   * - 1
     - side
     - 0 bid, 1 ask; any other value makes the message invalid
   * - 2
     - flags
     - bit 0 refresh begin, bit 1 refresh end
   * - 3
     - reserved
     -
   * - 4..7
     - instrument code
     -
   * - 8..15
     - price, signed
     -
   * - 16..19
     - quantity, unsigned
     -
   * - 20..31
     - reserved
     -

2 Publish Datagrams
===================

The publish port sends Ethernet II, IPv4 and UDP frames whose addresses and
ports come from the transmit registers. The IPv4 header has TTL 1, the DF
bit set and a correct header checksum, and the UDP checksum is 0.

.. list-table:: Publish header (16 bytes)
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - version, 1
   * - 1
     - record count, 1 to 7
   * - 2..7
     - zero
   * - 8..15
     - publish sequence number, counting datagrams from 0 after a
       ``tx_clk`` reset

.. list-table:: Snapshot record (200 bytes)
   :header-rows: 1

   * - Bytes
     - Field
   * - 0..3
     - instrument code
   * - 4
     - bit 0 bid stale, bit 1 ask stale
   * - 5
     - bid level count, 0 to 10
   * - 6
     - ask level count, 0 to 10
   * - 7
     - segment * 32 + slot
   * - 8..15
     - bid sequence point
   * - 16..23
     - ask sequence point
   * - 24..31
     - limit-down price
   * - 32..35
     - tick size
   * - 36..39
     - zero
   * - 40..119
     - ten bid levels, best first, each a 4-byte tick and a 4-byte quantity
   * - 120..199
     - ten ask levels in the same form

Levels beyond a side's count are zero. A consumer computes a level's price
as limit-down price + tick * tick size.

3 Register Map
==============

The host reaches 32-bit registers through the USB FIFO bridge. The address
is 16 bits: the top four select the clock domain and the low twelve the
register. Counters are 32 bits, wrap, and are cleared by any write.

.. list-table:: Domains
   :header-rows: 1

   * - Address
     - Domain
     - Clock
   * - 0x0000
     - bridge
     - ``usb_clk``
   * - 0x1000
     - segment 0 book
     - ``book_clk``
   * - 0x2000
     - segment 1 book
     - ``book_clk``
   * - 0x3000
     - book common
     - ``book_clk``
   * - 0x4000 + n * 0x1000
     - receive line n (0 to 3)
     - ``rx_clk[n]``
   * - 0x8000
     - SRAM
     - ``sram_clk``
   * - 0x9000
     - publish
     - ``tx_clk``

.. list-table:: Bridge registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x000
     - ``ID``
     - R
     - 0x4C4F4231
   * - 0x001
     - ``SCRATCH``
     - RW
     -
   * - 0x002
     - ``DOMAIN_UP``
     - R
     - one bit per domain, out of reset with its clock running: bit 0
       book, 1 SRAM, 2 publish, 4 to 7 receive lines 0 to 3
   * - 0x003
     - ``SOFT_RESET``
     - RW
     - the same bit positions; a domain is held in reset while its bit is
       1. Bit 3 resets the bridge itself for 16 cycles and clears itself,
       and the write that sets it gets no response
   * - 0x004
     - ``BUS_ERRORS``
     - R
     - accesses completed with an error status

.. list-table:: Segment book registers, offsets from 0x1000 or 0x2000
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x000
     - ``SHADOW_CODE``
     - RW
     - instrument code
   * - 0x001, 0x002
     - ``SHADOW_LIMIT_DOWN_LO``, ``_HI``
     - RW
     - limit-down price, signed 64 bits
   * - 0x003
     - ``SHADOW_TICK_SIZE``
     - RW
     - 1 to 65,535
   * - 0x004
     - ``SHADOW_LENGTH``
     - RW
     - ladder length in ticks, 1 to 4,096
   * - 0x005
     - ``SHADOW_RECIPROCAL``
     - RW
     - ceil(2^28 / tick size), 29 bits
   * - 0x006
     - ``SHADOW_ENABLE``
     - RW
     - bit 0: the slot maps its code
   * - 0x007
     - ``COMMIT``
     - W
     - slot number; copies the shadow set into that slot between two
       messages and clears both sides of the slot
   * - 0x100 + slot * 8 + field
     - ``TABLE``
     - R
     - live table, fields as at 0x000 to 0x006
   * - 0x200
     - ``LINE_TIMEOUT``
     - RW
     - book cycles without a valid datagram before a line is down
   * - 0x201
     - ``LINE_STATUS``
     - R
     - bit 0 line A up, bit 1 line B up
   * - 0x202
     - ``EXPECTED_SEQ_LO``
     - R
     -
   * - 0x203
     - ``EXPECTED_SEQ_HI``
     - R
     -
   * - 0x210
     - ``GAPS``
     - R
     - gap markers sent
   * - 0x211
     - ``RESEQUENCES``
     - R
     - backward jumps taken
   * - 0x212
     - ``SKEW_GAPS``
     - R
     - gaps declared because a waiting line's FIFO was full
   * - 0x213
     - ``DUPLICATES``
     - R
     - copies dropped
   * - 0x214
     - ``FORWARDED``
     - R
     - messages forwarded
   * - 0x220
     - ``UNKNOWN_INSTRUMENT``
     - R
     -
   * - 0x221
     - ``OFF_BAND``
     - R
     -
   * - 0x222
     - ``OFF_TICK``
     - R
     -
   * - 0x223
     - ``INVALID_TYPE``
     - R
     -
   * - 0x230, 0x240
     - ``REDUCE_BELOW_ZERO``
     - R
     - bid engine, ask engine
   * - 0x231, 0x241
     - ``REDUCE_EMPTY``
     - R
     -
   * - 0x232, 0x242
     - ``QTY_OVERFLOW``
     - R
     - adds that saturated at 0xFFFFFFFF
   * - 0x233, 0x243
     - ``RECENTERS``
     - R
     -
   * - 0x234, 0x244
     - ``REFILLS``
     - R
     -
   * - 0x235, 0x245
     - ``MAX_SERVICE``
     - R
     - longest command service in book cycles
   * - 0x236, 0x246
     - ``STALE``
     - R
     - stale flag of each slot

.. list-table:: Book common registers, offsets from 0x3000
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x000
     - ``LATENCY_MAX``
     - R
     - largest message latency in book cycles, from the stamp to the commit
   * - 0x001
     - ``LATENCY_COUNT``
     - R
     - messages measured
   * - 0x002
     - ``DIRTY_PENDING``
     - R
     - instruments waiting to be published
   * - 0x100 + bin
     - ``LATENCY_HISTOGRAM``
     - R
     - 64 bins of one book cycle, the last one holding every larger value

.. list-table:: Receive line registers, offsets from 0x4000 + n * 0x1000
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x000
     - ``UDP_PORT``
     - RW
     - destination port, reset value 20000 + segment
   * - 0x010
     - ``FRAMES``
     - R
     - frames received
   * - 0x011
     - ``FCS_ERRORS``
     - R
     -
   * - 0x012
     - ``FILTERED``
     - R
     - frames that failed the filter
   * - 0x013
     - ``DATAGRAMS``
     - R
     - datagrams accepted
   * - 0x014
     - ``BAD_DATAGRAMS``
     - R
     - wrong version, segment or length
   * - 0x015
     - ``OVERRUNS``
     - R
     - frames lost because the frame buffer or line FIFO was full

.. list-table:: SRAM registers, offsets from 0x8000
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x010
     - ``READS``
     - R
     -
   * - 0x011
     - ``WRITES``
     - R
     -
   * - 0x012
     - ``FILL_READS``
     - R
     -
   * - 0x013
     - ``PARITY_ERRORS``
     - R
     -

.. list-table:: Publish registers, offsets from 0x9000
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x000, 0x001
     - ``SRC_MAC_LO``, ``_HI``
     - RW
     - 48 bits
   * - 0x002, 0x003
     - ``DST_MAC_LO``, ``_HI``
     - RW
     - 48 bits
   * - 0x004
     - ``SRC_IP``
     - RW
     -
   * - 0x005
     - ``DST_IP``
     - RW
     -
   * - 0x006
     - ``PORTS``
     - RW
     - source port in bits 31:16, destination port in bits 15:0, reset
       value 21000 in both
   * - 0x010
     - ``FRAMES_SENT``
     - R
     -
   * - 0x011
     - ``RECORDS_SENT``
     - R
     -

4 USB FIFO Bridge Protocol
==========================

The bridge uses the synchronous 245 FIFO mode at 60 MHz. The host sends
7-byte commands and receives 5-byte responses.

.. list-table:: Command (7 bytes)
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - 0x57 write or 0x52 read
   * - 1..2
     - address, big-endian
   * - 3..6
     - write data, big-endian, ignored on a read

.. list-table:: Response (5 bytes)
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - status: 0 done, 1 domain down, 2 timeout, 3 bad command
   * - 1..4
     - read data, big-endian, zero on a write or an error

Commands are executed one at a time in order, and every command gets one
response.

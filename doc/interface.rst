================================================
Depth-of-Book Appliance Interface Specification
================================================

1 Feed Datagrams
================

Each feed line carries Ethernet II frames with an IPv4 header of 20 bytes
and a UDP header. A frame is accepted when its frame check sequence is
correct, its EtherType is 0x0800, its IPv4 header has IHL 5, a correct
header checksum, protocol 17 and no fragmentation, and its UDP destination
port equals the line's ``UDP_PORT`` register. The destination MAC address
and the UDP checksum are not checked. All fields are big-endian.

The UDP payload begins with the header below.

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

The header is followed by the messages, each in the form below.

.. list-table:: Feed message (32 bytes)
   :header-rows: 1

   * - Bytes
     - Field
     - Rule
   * - 0
     - type
     - 1 add, 2 reduce, 3 level refresh, 4 heartbeat. Any other value is
       counted and changes no book.
   * - 1
     - side
     - 0 bid, 1 ask. Any other value makes the message invalid.
   * - 2
     - flags
     - bit 0 refresh begin, bit 1 refresh end, bits 2 to 7 ignored
   * - 3
     - reserved
     - ignored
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
     - ignored

2 Publish Datagrams
===================

The publish port sends Ethernet II, IPv4 and UDP frames whose addresses and
ports come from the publish registers. The IPv4 header has TTL 1, the DF
bit set and a correct header checksum, and the UDP checksum is 0. The UDP
payload begins with the header below.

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

The header is followed by the snapshot records, each in the form below.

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
     - segment * 32 + slot, 0 to 25 and 32 to 57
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

3.1 Addressing
--------------

The host reaches 32-bit registers through the USB FIFO bridge. The address
is 16 bits. The top four bits select the clock domain and the low twelve
the register, as listed below.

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

Counters are 32 bits, wrap, and are cleared by any write. ``MAX_SERVICE``
and ``LATENCY_MAX`` are also cleared by any write. Every other read-only
(R) register ignores writes. A read/write (RW) register
without a stated reset value resets to zero. An address that holds no
register reads as zero and ignores writes. Addresses from 0xA000 up belong
to no domain, and an access to them completes with status 0 in the time
given in Section 4.

3.2 Bridge Registers
--------------------

The bridge registers are listed below.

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
     - one bit per domain, out of reset with its clock running. Bit 0 book,
       bit 1 SRAM, bit 2 publish, bits 4 to 7 receive lines 0 to 3. Bits 4
       to 7 also read 0 while the book domain is in reset. Other bits read
       0.
   * - 0x003
     - ``SOFT_RESET``
     - RW
     - the same bit positions. A domain is held in reset while its bit is
       1. Bit 3 resets the bridge itself for 16 cycles and reads 0, and the
       write that sets it gets no response.
   * - 0x004
     - ``BUS_ERRORS``
     - R
     - commands completed with a nonzero status, refused writes (status 4)
       included

3.3 Segment Book Registers
--------------------------

Each segment has the registers below, at offsets from 0x1000 for segment 0
and 0x2000 for segment 1. The product build has 26 slots (``SLOTS``),
numbered 0 to 25, and the 24-instrument build has 24. An instrument table
entry is written into the shadow registers and copied into the live table
by ``COMMIT``. A shadow register reads back the 32 bits last written. The
table keeps bits 15:0 of the tick size, bits 12:0 of the length, bits 28:0
of the reciprocal and bit 0 of the enable, and its ``TABLE`` words read
back only those bits.

.. list-table:: Segment book registers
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
     - ladder length in ticks, 1 to 4,096. A length of 0 or above 4,096
       is taken as 4,096.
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
     - slot number. Copies the shadow set into that slot between two
       segment items and clears both sides of the slot. A value at or above
       ``SLOTS`` is ignored. Reads 0.
   * - 0x100 + slot * 8 + field
     - ``TABLE``
     - R
     - live table, fields as at 0x000 to 0x006, slots 0 to 25 at 0x100 to
       0x1CF. Field 7 and slots at or above ``SLOTS`` read 0.
   * - 0x200
     - ``LINE_TIMEOUT``
     - RW
     - book cycles that a line FIFO may stay empty before its line is
       down, also the restart hold and backstop time. Reset value 10,000.
       It must be set above the supported skew of 60 µs. A write restarts
       the timers (Section 7.3). A large value can hold a message past the
       limit of ``LATENCY_MAX`` (Section 3.4).
   * - 0x201
     - ``LINE_STATUS``
     - R
     - bit 0 line A up, bit 1 line B up
   * - 0x202
     - ``EXPECTED_SEQ_LO``
     - R
     - expected sequence number, bits 31:0
   * - 0x203
     - ``EXPECTED_SEQ_HI``
     - R
     - expected sequence number, bits 63:32
   * - 0x210
     - ``GAPS``
     - R
     - gap markers sent, restart markers included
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
     - messages dropped as copies, those of a held line included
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
     - adds whose sum exceeded 0xFFFFFFFF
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
     - longest command service in book cycles, 8 bits, holding at 255
   * - 0x236, 0x246
     - ``STALE``
     - R
     - stale flag of each slot, bit s for slot s (bits 25:0). The slot
       bits reset to 1, and bits 31:26 read 0.

3.4 Book Common Registers
-------------------------

The registers shared by both segments are listed below, at offsets from
0x3000.

.. list-table:: Book common registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x000
     - ``LATENCY_MAX``
     - R
     - largest message latency in book cycles, from the stamp to the
       commit, 0 to 32,767. A latency of 32,767 cycles or more reads
       32,767.
   * - 0x001
     - ``LATENCY_COUNT``
     - R
     - message commits measured, one for every commit of a message, also
       one that leaves its side unchanged ("Depth-of-Book Appliance
       Specification", Section 11)
   * - 0x002
     - ``DIRTY_PENDING``
     - R
     - instruments whose dirty flag is set, 0 to 2 * ``SLOTS`` (52)
   * - 0x100 + bin
     - ``LATENCY_HISTOGRAM``
     - R
     - message commits by latency, in 64 bins of one book cycle (bin 0 to
       63). Bin 63 holds 63 and above. Every message commit is counted,
       whether it waited behind a hole or not.

``LATENCY_MAX`` holds at 32,767 book cycles, which is 349.5 µs on grade 8
and 393.2 µs on grade 7. With ``LINE_TIMEOUT`` at its reset value the
longest latency that supported traffic can give is 16,132 cycles
("Depth-of-Book Appliance Specification", Section 12.3). A message reaches
the limit only when it waits longer behind a hole. That happens when
``LINE_TIMEOUT`` is above 26,600 and the lagging line falls silent, or when
a line that lags beyond the supported skew keeps a hole open while traffic
is too slow to fill the waiting line's FIFO. Such a message reads 32,767
and is counted in bin 63.

A command that waits after it has left the line FIFO is not held at the
limit. Only an ``sram_clk`` reset can hold one that long, because an engine
with a full write queue waits for the SRAM port. A reset held for more
than 131,072 book cycles (1.40 ms on grade 8) can therefore make
``LATENCY_MAX`` read low, and the monitor must be cleared after such a
reset.

3.5 Receive Line Registers
--------------------------

Each receive line has the registers below, at offsets from
0x4000 + n * 0x1000.

.. list-table:: Receive line registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x000
     - ``UDP_PORT``
     - RW
     - destination port in bits 15:0, reset value 20000 + segment
   * - 0x010
     - ``FRAMES``
     - R
     - frames received, good or bad
   * - 0x011
     - ``FCS_ERRORS``
     - R
     - frames with a check sequence error, a receive error or more than
       1,522 bytes
   * - 0x012
     - ``FILTERED``
     - R
     - frames that failed the filter
   * - 0x013
     - ``DATAGRAMS``
     - R
     - datagrams written into the line FIFO
   * - 0x014
     - ``BAD_DATAGRAMS``
     - R
     - wrong version, segment or length
   * - 0x015
     - ``OVERRUNS``
     - R
     - datagrams lost because the frame buffer or the line FIFO had no
       room, or the line FIFO was held in reset

3.6 SRAM Registers
------------------

The SRAM controller's counters are listed below, at offsets from 0x8000.

.. list-table:: SRAM registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x010
     - ``READS``
     - R
     - reads issued from the message ports, command and refill reads
   * - 0x011
     - ``WRITES``
     - R
     - writes issued
   * - 0x012
     - ``FILL_READS``
     - R
     - fill reads issued
   * - 0x013
     - ``PARITY_ERRORS``
     - R
     - words read from the SRAM with a parity error in any byte, for
       message reads, refill reads and window fills. A read served by
       forwarding (Section 7.6) is not checked.

3.7 Publish Registers
---------------------

The publish registers are listed below, at offsets from 0x9000.

.. list-table:: Publish registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x000, 0x001
     - ``SRC_MAC_LO``, ``_HI``
     - RW
     - 48 bits, bits 47:32 in bits 15:0 of ``_HI``
   * - 0x002, 0x003
     - ``DST_MAC_LO``, ``_HI``
     - RW
     - 48 bits, bits 47:32 in bits 15:0 of ``_HI``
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
     - frames sent in full
   * - 0x011
     - ``RECORDS_SENT``
     - R
     - records in the frames sent

4 USB FIFO Bridge Protocol
==========================

The bridge uses the synchronous 245 FIFO mode at 60 MHz. The host sends
7-byte commands and receives 5-byte responses, in the forms below.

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
     - status: 0 done, 1 domain down, 2 timeout, 3 bad command, 4 queue
       full, not performed
   * - 1..4
     - read data, big-endian, zero on a write or an error

Commands are executed one at a time in order, and every command gets one
response, except the write that sets bit 3 of ``SOFT_RESET`` and a command
cut by the reset pin. A command whose first byte is neither 0x57 nor 0x52
still takes seven bytes and gets status 3. An access to a domain that is in
reset or whose clock has stopped completes with status 1 in 27 ``usb_clk``
cycles, with the exception given in Section 7.1, and an access from 0xA000
up completes with status 0 in 25 cycles, as a bridge register command does.
Both are counted from the edge at which OE# falls, with RXF# and TXE# low.
An access that the target does not
acknowledge within 1,024 ``usb_clk`` cycles completes with status 2. A
shadow or ``COMMIT`` write that finds the decoder's write queue full is not
performed and completes with status 4, and the host may send it again.
Every response with a nonzero status increments ``BUS_ERRORS``.

A command to a bridge register takes 25 ``usb_clk`` cycles (416.7 ns)
while RXF# and TXE# stay low. Its pin sequence is listed below, in
``usb_clk`` edges from the edge at which OE# falls. A target access waits
for its crossing between edges 10 and 12, and a high RXF# or TXE# holds
RD# or WR# until the flag falls.

.. list-table:: Pin sequence of one command
   :header-rows: 1

   * - Edge
     - Pins
   * - 0
     - OE# falls, and the FIFO chip drives D
   * - 2
     - RD# falls, and the chip gives a command byte at each of edges 3 to 9
   * - 9
     - RD# rises
   * - 10
     - OE# rises
   * - 12
     - the FPGA drives D
   * - 13, 15, 17, 19, 21
     - WR# falls for one cycle, and the chip takes a response byte at the
       next edge
   * - 23
     - the FPGA releases D
   * - 25
     - OE# falls for the next command

The FPGA drives D only from two edges after OE# rises until two edges
before OE# falls. The FIFO chip must not drive D before OE# falls at its
pin, and must release it within 16.37 ns of the first edge at which it
samples OE# high (one period plus the shortest CLKOUT trace less the
longest data trace). "RGMII and USB Bridge Timing Budgets", Section 5.5,
gives the margins for the assumed release of 7.15 ns.

5 Top-Level Ports
=================

The ports of ``lob_top`` are listed below by interface. The board places
the feed PHYs on the left side at 2.5 V, the SRAM on the right side at
3.3 V, and the publish PHY and the USB bridge on the top side. Pin numbers
are taken from the LPF and are kept unchanged between the two speed grades.

5.1 Clock and Reset
-------------------

The board oscillator and the reset pin are listed below.

.. list-table:: Clock and reset ports
   :header-rows: 1

   * - Port
     - Direction
     - I/O standard
     - Meaning
   * - ``clk_25m``
     - in
     - LVCMOS25
     - 25 MHz board oscillator, on a PLL input
   * - ``reset_n``
     - in
     - LVCMOS33
     - reset pin, low resets every domain

5.2 Feed Lines
--------------

The four feed lines use RGMII receive. Line n belongs to segment n / 2, and
the even line of a segment is line A. The ports are listed below.

.. list-table:: Feed line ports
   :header-rows: 1

   * - Port
     - Direction
     - I/O standard
     - Meaning
   * - ``feed_rxc[3:0]``
     - in
     - LVCMOS25
     - receive clock of each line, on a PCLK pin
   * - ``feed_rx_ctl[3:0]``
     - in
     - LVCMOS25
     - receive control
   * - ``feed_rxd[15:0]``
     - in
     - LVCMOS25
     - receive data, line n on ``feed_rxd[4n+3:4n]``
   * - ``feed_phy_reset_n[3:0]``
     - out
     - LVCMOS25
     - PHY resets
   * - ``feed_mdc``
     - out
     - LVCMOS25
     - management clock
   * - ``feed_mdio``
     - inout
     - LVCMOS25
     - management data, held released

5.3 Publish Port
----------------

The publish port uses RGMII transmit. ``pub_txc`` is the 90° copy of
``tx_clk``, so the data change midway between its edges. The ports are
listed below.

.. list-table:: Publish port
   :header-rows: 1

   * - Port
     - Direction
     - I/O standard
     - Meaning
   * - ``pub_txc``
     - out
     - LVCMOS25
     - transmit clock
   * - ``pub_tx_ctl``
     - out
     - LVCMOS25
     - transmit control
   * - ``pub_txd[3:0]``
     - out
     - LVCMOS25
     - transmit data
   * - ``pub_phy_reset_n``
     - out
     - LVCMOS25
     - PHY reset
   * - ``pub_mdc``
     - out
     - LVCMOS25
     - management clock
   * - ``pub_mdio``
     - inout
     - LVCMOS25
     - management data, held released

5.4 SRAM
--------

The SRAM port drives a pipelined no-turnaround synchronous SRAM. The clock
is ``sram_clk`` forwarded through an output DDR cell, and every other
output and input is registered in its I/O cell. ``sram_adv_ld_n``,
``sram_bw_n`` and ``sram_zz`` are held low and ``sram_oe_n`` is held low,
so every SRAM clock edge with ``sram_ce_n`` low takes a new access.
Write data is driven on ``sram_dq`` for the edge two edges after its
address, and read data is taken from the SRAM at the edge two edges after
its address.

Between a read and a following write, and between a write and a following
read, the controller issues one deselect cycle, with ``sram_ce_n`` high.
Two accesses taken at adjacent SRAM clock edges therefore always have the
same ``sram_we_n``, and a DQ cycle with no driver separates the drive of the
SRAM and the drive of the FPGA. Accesses in the same direction may follow
each other at every edge. The timing of the port is derived in "SRAM
Interface Timing Budget". The ports are listed below.

.. list-table:: SRAM ports
   :header-rows: 1

   * - Port
     - Direction
     - I/O standard
     - Meaning
   * - ``sram_clk``
     - out
     - LVCMOS33
     - SRAM clock
   * - ``sram_a[18:0]``
     - out
     - LVCMOS33
     - word address
   * - ``sram_ce_n``, ``sram_we_n``, ``sram_adv_ld_n``, ``sram_oe_n``
     - out
     - LVCMOS33
     - chip enable, write enable, advance or load, output enable
   * - ``sram_bw_n[3:0]``
     - out
     - LVCMOS33
     - byte write enables
   * - ``sram_zz``
     - out
     - LVCMOS33
     - sleep, held low
   * - ``sram_dq[35:0]``
     - inout
     - LVCMOS33
     - data, byte b on ``sram_dq[9b+8:9b]`` with its parity bit at
       ``9b+8``

5.5 USB FIFO Bridge
-------------------

The bridge port connects to the USB FIFO chip in synchronous FIFO mode. The
ports are listed below.

.. list-table:: USB FIFO bridge ports
   :header-rows: 1

   * - Port
     - Direction
     - I/O standard
     - Meaning
   * - ``usb_clkout``
     - in
     - LVCMOS33
     - 60 MHz bridge clock, on a PCLK pin
   * - ``usb_rxf_n``, ``usb_txe_n``
     - in
     - LVCMOS33
     - receive data available, transmit space available
   * - ``usb_d[7:0]``
     - inout
     - LVCMOS33
     - FIFO data
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``, ``usb_siwu_n``
     - out
     - LVCMOS33
     - read, write, output enable, send immediate

6 Resets
========

Each clock domain can be reset alone by its bit of ``SOFT_RESET``, and a
receive domain also by the loss of its clock. The reset pin and power-up
reset every domain. The rules below hold for every domain.

A domain's ``DOMAIN_UP`` bit is 0 while it is in reset. An access to its
registers then completes with status 1 (Section 4) and read data zero, and
has no effect. An access that meets the release of a reset completes either
with status 1 and no effect or with status 0 and its full effect.

A reset of one domain alone returns its own registers to their reset values,
with the exceptions below.

* In the book domain the shadow registers, the instrument table and
  ``LINE_TIMEOUT`` keep their contents, and a ``COMMIT`` written before the
  reset is still carried out, with the shadow writes queued behind it.
* In the bridge domain ``SCRATCH`` and ``SOFT_RESET`` keep their contents,
  except bit 3, which clears itself.

``UDP_PORT`` and the publish addresses and ports are not among the
exceptions, so the host must write them again after a ``rx_clk[n]`` or
``tx_clk`` reset. The reset pin returns every register to its reset value
except those of the book domain listed above. After power-up every table
entry is zero and disabled. The PHY resets follow only the reset pin and
power-up, because a PHY held in reset would stop the very clock whose loss
holds its line's domain in reset.

What the ports and registers show during and after a reset of one domain
alone is listed below.

.. list-table:: Reset of one domain, seen at the ports
   :header-rows: 1
   :widths: 12 44 44

   * - Domain
     - During the reset
     - After the release
   * - ``rx_clk[n]``
     - Frames on line n are ignored and not counted. ``LINE_STATUS`` shows
       the line down. A hole that the other line cannot fill becomes a gap.
     - The line counters read zero and ``UDP_PORT`` holds its reset value.
       A frame already in progress at the release is dropped, and it is
       counted at most as a frame with a check sequence error.
       ``LINE_STATUS`` shows the line up from the release, and down again
       once its FIFO has stayed empty for ``LINE_TIMEOUT`` book cycles.
   * - ``book_clk``
     - Every line FIFO reports full, so frames on every line are dropped and
       counted in ``OVERRUNS``. Accesses to the receive line registers
       complete with status 1, because ``DOMAIN_UP`` shows every receive
       line down. The publish port completes a frame it has begun and then
       sends nothing.
     - Every side of every slot is published with count 0, its stale bit
       set and the engine's applied sequence number at the read as its
       sequence point, which is 0 until the engine's first command. The
       arbiters take the expected number from the next message without a
       gap marker.
   * - ``sram_clk``
     - ``sram_ce_n`` and ``sram_we_n`` are high, ``sram_oe_n`` stays low,
       ``sram_dq`` is released and ``sram_zz`` is low. Commands that need
       the SRAM wait, so the line FIFOs fill, and a long reset ends in
       overruns and a gap.
     - Every side of both segments is published with count 0 and its stale
       bit set. The SRAM counters read zero.
   * - ``tx_clk``
     - ``pub_tx_ctl`` is low and ``pub_txd`` is zero from the first
       ``tx_clk`` edge of the reset, rising or falling, so the pins change
       midway between ``pub_txc`` edges. A frame in progress is cut short
       and fails its check sequence at the receiver.
     - The first frame starts at least one inter-frame gap after the
       release, with publish sequence number 0. Every instrument is
       published again, to the addresses and ports that the publish
       registers hold at that time.
   * - ``usb_clk``
     - ``usb_rd_n``, ``usb_wr_n`` and ``usb_oe_n`` are high and ``usb_d``
       is released. Bytes sent by the host stay in the FIFO chip.
     - The first byte read starts a command. ``BUS_ERRORS`` reads zero.
       A reset of this domain alone comes only from bit 3 of
       ``SOFT_RESET``, after a whole command, so it cuts none. The reset
       pin can cut a command. The bytes of it read before the reset are
       then lost and the rest are taken as the start of the next command,
       so the host must purge the FIFO chip after the reset pin.

``pub_txc`` and ``sram_clk`` keep running through a reset of their domain
unless their PLL has lost lock. Every side stays stale after a ``book_clk``
or ``sram_clk`` reset until it is refreshed.

7 Ordering
==========

Wherever two requests can meet on one address or resource, the outcome is
listed below by unit. Where the order is free, any outcome listed is
correct. The stale, refresh and gap rules of the book are those of
"Depth-of-Book Appliance Specification", Sections 9 and 10, and are not
repeated here.

7.1 Bridge and Register Bus
---------------------------

The rules of the bridge and of the register crossings are listed below.

.. list-table:: Ordering in the bridge and register bus
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - Two bridge commands
     - They are executed one at a time in order.
   * - A host access and a domain in reset or with its clock stopped
     - The access completes with status 1 (Section 4) and has no effect. If
       the clock stopped while the acknowledge of the previous access to that
       domain was still high, every access to the domain completes with
       status 2 instead, as soon as a status-1 access would, until the crossing clears itself about 1,030
       ``usb_clk`` cycles (17 µs) after that acknowledge.
   * - An access in flight and the loss of its domain
     - It completes with status 1, or with status 2 if it is not
       acknowledged within 1,024 ``usb_clk`` cycles while the domain still
       shows up. A write may or may not have taken effect. An acknowledge
       that arrives after the completion is discarded, and the access is
       never repeated.
   * - A ``SOFT_RESET`` write and later commands to the domains it names
     - A write that sets a bit completes once every domain whose bit it
       sets shows down in ``DOMAIN_UP``, or with status 2 after 1,024
       ``usb_clk`` cycles. Every later command to such a domain gets status
       1 until its bit is cleared. A write that clears a bit completes at
       once, and commands can see that domain down until its release. A
       write that sets bit 3 applies its other bits at once, without that
       wait.
   * - A ``usb_clk`` reset and an access in flight
     - A ``usb_clk`` reset alone comes only from bit 3 of ``SOFT_RESET``,
       which is written while no other access is in flight. An access in
       flight at the reset pin is finished without a response. It takes
       effect once or not at all, and no access runs after the release that
       the host did not send.
   * - A domain going down or up and a read of ``DOMAIN_UP``
     - The order is free. A bit follows its domain's reset through two
       ``usb_clk`` flip-flops. A receive line's bit also falls about 32 book
       cycles after the last edge of a lost clock, and rises again about
       0.3 µs after the clock returns.
   * - A counter event and a write or read of that counter
     - The order is free. The event of that cycle may or may not be counted
       or seen.
   * - A change of the expected number and a read of
       ``EXPECTED_SEQ_LO`` and ``_HI``
     - Each half is read by its own access, so the two halves can belong to
       different values while messages are forwarded.

7.2 Receive Lines
-----------------

The rules of a receive line are listed below.

.. list-table:: Ordering in a receive line
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - A ``UDP_PORT`` write and a frame being received
     - The filter compares the two port bytes of a frame (bytes 36 and 37,
       counted from the destination address) with a copy of ``UDP_PORT``
       that takes a write in the third ``rx_clk`` cycle after its strobe. A
       frame whose port bytes straddle that cycle is compared with the high
       byte of the old value and the low byte of the new one.
   * - A datagram and the room left in the line FIFO
     - A datagram is admitted only when the FIFO has room for its header and
       all its messages, so it is written whole or dropped whole. A dropped
       datagram is counted in ``OVERRUNS``. The skew limit does not stop
       admission (Section 7.3).

7.3 A/B Arbiter
---------------

The rules of an arbiter are listed below.

.. list-table:: Ordering in an arbiter
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - Two copies of one sequence number
     - The first copy to reach the head of its line FIFO is forwarded, and
       the other is dropped and counted in ``DUPLICATES``. Line A's copy is
       taken if both reach the head in the same cycle.
   * - Events on both lines in one cycle
     - One event that moves the expected number is taken a cycle. The
       order is the first header after a reset, a restart, a forward, a
       backstop restart and a gap, with line A first in each. Only a
       forward leaves the other line free to drop a copy or take a header
       in the same cycle.
   * - A gap marker and the messages around the hole
     - The marker goes in sequence, before the first message after the
       hole.
   * - A line that goes down in mid-datagram
     - Its MAC never releases the partial frame. The flush of its line FIFO
       drops every entry that the FIFO still held, including the rest of a
       datagram that the arbiter had begun. The other line supplies those
       numbers with no gap where it holds them. A number that neither line
       holds becomes a gap once the first line is down and the other line's
       head is beyond it.
   * - A line FIFO reaching its skew limit while a datagram is being
       admitted
     - Admission is checked against the 512 entries of the FIFO, not
       against the skew limit, so the datagram is admitted whole. Once the
       waiting line's level exceeds 271 entries and the other line cannot
       deliver the expected number, a gap marker goes out, ``GAPS`` and
       ``SKEW_GAPS`` count it, and the expected number takes the waiting
       line's head. The copies of the missing numbers that the lagging line
       delivers afterwards are dropped and counted in ``DUPLICATES``.
   * - A restart on one line and the old numbering on the other
     - The other line is held. Its messages are dropped and counted in
       ``DUPLICATES`` until it shows its own backward step or one line
       timeout has passed since the restart.
   * - A ``LINE_TIMEOUT`` write and the line timers
     - The write restarts the silence timer of both lines, the restart hold
       and the backstop timer, which then run to the new value. A line that
       was down by timeout shows up in ``LINE_STATUS`` again until its FIFO
       has stayed empty for the new timeout.

7.4 Decoder and Instrument Table
--------------------------------

The rules of a decoder and its instrument table are listed below.

.. list-table:: Ordering in a decoder
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - A ``COMMIT`` and a message of the same slot
     - The commit is ordered between two segment items. Earlier messages
       use the old entry and later ones the new entry, and the clear of the
       slot goes in sequence between them.
   * - Two ``COMMIT`` writes
     - They are taken in write order.
   * - Shadow register writes and a waiting ``COMMIT``
     - A ``COMMIT`` waits until the decoder's pipeline has drained. Shadow
       and ``COMMIT`` writes that arrive after it and before its ``TABLE``
       words are rewritten, or while earlier writes are queued, are queued
       and applied in write order afterwards, so they never reach that
       commit. The segment stream is held while writes are queued. The
       queue holds 256 writes. A write that finds it full is not performed
       and completes with status 4, and the writes already queued are
       applied as before. A shadow read returns the last value written,
       queued or not, and never that of a refused write.
   * - A ``COMMIT`` and host ``TABLE`` reads of that slot
     - The seven ``TABLE`` words of the slot are rewritten one at a time in
       the cycles after the swap. Each word read is from the old or the new
       entry, and words read by separate accesses can belong to different
       entries.
   * - A table commit and a reset clear
     - Both clear the slot and set it stale. The order is free. A
       ``COMMIT`` that still waits at a ``book_clk`` reset is carried out
       after the release.
   * - A ``COMMIT`` and a snapshot record of that slot
     - The record's code, limit-down price and tick size come from one
       table entry, the one in force at the later of the record's two
       sequence points or a later one.

7.5 Ladder Engines
------------------

The rules of a ladder engine are listed below.

.. list-table:: Ordering in a ladder engine
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - A message write and a fill on one window slot
     - The message's quantity stays. A fill is written into the slot only if
       no command changed its tick after the fill was requested and the
       ladder has not recentered since the prefetch that requested it
       began.
   * - A refill and a clear of its side
     - The refill is cancelled and never installed. A refresh begin, a table
       commit and a reset are clears. A gap marker is not.
   * - A refill and a message at or beyond the last cached tick
     - The refill is corrected, retargeted or cancelled. A target found
       empty is never installed. A message that sets the target's quantity
       while its read is in flight has its own quantity installed.
   * - The flags and the level of one message
     - Refresh begin is applied first, then the level and any parity error
       of the message's own SRAM read, then refresh end. A parity error
       therefore cancels the refresh, and a refresh end in the same message
       leaves the side stale.
   * - A parity error on a refill read and a command of that ladder
     - The level is installed with the quantity as read. The side is set
       stale and dirty and its refresh is cancelled once no command holds
       the ladder, so a command in service on it ends first. No side record
       is committed for the parity error.
   * - An ``sram_clk`` reset and the commands of an engine
     - The engine clears every ladder once, and the clear falls between two
       commands. A command that has not yet received the SRAM read it needs
       when the ``sram_lost`` pulse arrives is applied after the clear, so
       an add leaves that one level with its own quantity and a reduce is
       counted in ``REDUCE_EMPTY``. No command is accepted from the pulse
       until the clear. Posted writes, refills and fills in flight are
       dropped.

7.6 SRAM Controller
-------------------

The rules of the SRAM controller are listed below.

.. list-table:: Ordering in the SRAM controller
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - SRAM requests of two engines
     - The order between engines is free. Requests on one engine's message
       port are performed in order. A read returns the latest write to its
       address that was accepted before it from the same engine.
   * - A fill read and the message writes of its engine
     - A fill read is issued only after every write that its engine's
       message port accepted before the fill request, one accepted in the
       same cycle included. It returns the data of that write or of a later
       one. A fill that 32 writes of its engine have passed holds every
       write and refill read until it is issued.
   * - A read and a write of one word in flight
     - The SRAM stores a write two cycles after its address, and a read
       never follows a write at the next edge, so a read issued two cycles
       after a write of the same engine to the same word returns the
       write's data from the controller. The pins still show the read. A
       read served this way is not checked for parity.
   * - A read and a write at adjacent accesses
     - The controller puts one deselect cycle (``CE#`` high) between a read
       and a following write, and between a write and a following read.
       The access that would follow at once waits one cycle. Accesses of
       one direction follow each other at every edge.
   * - Requests of several engines waiting at once
     - Command reads (tag bit 15 low) go first, with a refill read ahead of
       one in its queue, then posted writes, then refill reads, then fills.
       Within each class the order between engines is free.
   * - A window fill with a parity error and the ladder's commands
     - The fill is not installed, so the slot keeps its tag and the tick
       stays on the SRAM path. The side is set stale and dirty and its
       refresh is cancelled once no command holds the ladder, as for a
       refill read.
   * - A ``book_clk`` reset and SRAM requests
     - Queued requests are dropped. Accesses already issued to the SRAM
       complete, so no write is cut between its address and its data.
   * - An ``sram_clk`` reset and SRAM requests
     - Every queued and issued request is lost and no response arrives. A
       request taken in the book cycle before the controller holds its
       ports is lost as well. Each engine gets one ``sram_lost`` pulse
       (Section 7.5). The controller takes no request until 32 ``sram_clk``
       cycles after the release.

7.7 Publisher
-------------

The rules of the publisher are listed below.

.. list-table:: Ordering in the publisher
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - A dirty flag set and its clear by the reader in the same cycle
     - The set wins, and the instrument is published again.
   * - The snapshot reader and a commit of the same side
     - The reader never takes a half-written record. It keeps the sample of
       a side only when no commit of that slot was made in the sample cycle
       or the three before and the engine is not clearing its ladders in the
       sample cycle. Otherwise it drops the read in the next cycle and
       samples the side again. A commit after the sample is not seen in
       that record.
   * - A commit of an instrument whose record is in the publish FIFO
     - The record keeps the state it was read with. The commit sets the
       dirty flag again, so a later record carries the new state.
   * - A ``book_clk`` or ``tx_clk`` reset and records in the publish FIFO
     - The records are lost and published again, because every dirty flag
       is set once the FIFO has been flushed. After a ``book_clk`` reset
       the flush waits until the frame on the wire has ended.
   * - A publish register write and a frame
     - A frame uses the addresses and ports that the registers held at its
       start. A frame that starts between the two writes of a 48-bit
       address carries one half old and the other new.

7.8 Latency Monitor
-------------------

The rules of the latency monitor are listed below.

.. list-table:: Ordering in the latency monitor
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - A message commit and the monitor registers
     - Each message commit is counted in ``LATENCY_COUNT``,
       ``LATENCY_MAX`` and one bin a few cycles after it, the four engines
       in turn. A commit that finds its engine's queue of four full is not
       counted, which can happen only while the bins are cleared in the 64
       cycles after a ``book_clk`` reset.
   * - A write and an update of ``LATENCY_MAX`` or ``LATENCY_COUNT`` in
       one cycle
     - The write wins, and that update is lost.
   * - A bin write and increments of that bin
     - The clear is applied in order with the increments, so each increment
       lands either before the clear, which removes it, or after it.
   * - A bin read and increments of that bin
     - Each commit takes a few cycles to reach its bin, so the order is
       free for the commits of the last few cycles before the read. A read
       in the 64 cycles after a ``book_clk`` reset returns 0.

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

Counters are 32 bits, wrap, and are cleared by any write. A read/write
(RW) register without a stated reset value resets to zero. An address that
holds no register, including every address from 0xA000 up, reads as zero
and ignores writes, with status 0.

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
       bit 1 SRAM, bit 2 publish, bits 4 to 7 receive lines 0 to 3. Other
       bits read 0.
   * - 0x003
     - ``SOFT_RESET``
     - RW
     - the same bit positions. A domain is held in reset while its bit is
       1. Bit 3 resets the bridge itself for 16 cycles and clears itself,
       and the write that sets it gets no response.
   * - 0x004
     - ``BUS_ERRORS``
     - R
     - accesses completed with an error status

3.3 Segment Book Registers
--------------------------

Each segment has the registers below, at offsets from 0x1000 for segment 0
and 0x2000 for segment 1. An instrument table entry is written into the
shadow registers and copied into the live table by ``COMMIT``.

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
     - slot number. Copies the shadow set into that slot between two
       messages and clears both sides of the slot.
   * - 0x100 + slot * 8 + field
     - ``TABLE``
     - R
     - live table, fields as at 0x000 to 0x006
   * - 0x200
     - ``LINE_TIMEOUT``
     - RW
     - book cycles without a valid datagram before a line is down, also the
       resequence and hold time; reset value 10,000, and it must be set
       above the supported skew of 60 µs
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
     - words read from the array with a parity error in any byte, for
       message reads, refill reads and window fills. A read answered by
       forwarding inside the controller is not checked.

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
     - status: 0 done, 1 domain down, 2 timeout, 3 bad command
   * - 1..4
     - read data, big-endian, zero on a write or an error

Commands are executed one at a time in order, and every command gets one
response, except the write that sets bit 3 of ``SOFT_RESET`` and a command
cut by a ``usb_clk`` reset. A command whose first byte is neither 0x57 nor
0x52 still takes seven bytes and gets status 3. An access to a domain that
is in reset or whose clock has stopped completes at once with status 1. An
access that the target does not acknowledge within 1,024 ``usb_clk``
cycles completes with status 2. Every response with a nonzero status
increments ``BUS_ERRORS``.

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
``sram_bw_n`` and ``sram_zz`` are held low and ``sram_oe_n`` is low out of
reset, so every SRAM clock edge with ``sram_ce_n`` low takes a new access.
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
registers then completes at once with status 1 and read data zero, and has
no effect. An access that meets the release of a reset completes either
with status 1 and no effect or with status 0 and its full effect.

A reset of one domain alone returns its own registers to their reset values,
with the exceptions below.

* In the book domain the shadow registers, the instrument table and
  ``LINE_TIMEOUT`` keep their contents, and a ``COMMIT`` written before the
  reset is still carried out.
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
       The line is up from its first valid datagram.
   * - ``book_clk``
     - Every line FIFO reports full, so frames on every line are dropped and
       counted in ``OVERRUNS``. The publish port completes a frame it has
       begun and then sends nothing.
     - Every side of every slot is published with count 0, its stale bit
       set and the engine's applied sequence number after the reset as its
       sequence point. The arbiters take the expected number from the next
       message without a gap marker.
   * - ``sram_clk``
     - ``sram_ce_n``, ``sram_we_n`` and ``sram_oe_n`` are high,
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
     - The first byte read starts a command. A command whose bytes straddle
       the reset is discarded without a response. ``BUS_ERRORS`` reads
       zero.

``pub_txc`` and ``sram_clk`` keep running through a reset of their domain
unless their PLL has lost lock. Every side stays stale after a ``book_clk``
or ``sram_clk`` reset until it is refreshed.

7 Ordering
==========

Wherever two requests can meet on one address or resource, the outcome is
listed below. Where the order is free, any outcome listed is correct.

.. list-table:: Ordering rules
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - SRAM requests of two engines
     - The order between engines is free. Requests on one engine's message
       port are performed in order. A fill read is issued only after every
       write that its engine posted before the fill was requested. A read
       returns the latest write to its address that was accepted before it
       from the same engine.
   * - A message write and a fill on one window slot
     - The message wins. The fill is dropped if the ladder's epoch changed
       or the slot's tag already equals the tick.
   * - A refill and a clear of its side
     - The refill is cancelled and never installed.
   * - A refill and a message at or beyond the last cached tick
     - The refill is corrected, retargeted or cancelled. A target found
       empty is never installed.
   * - Two copies of one sequence number
     - The first copy wins. Line A's copy is taken if both arrive in the
       same cycle.
   * - A gap marker and the messages around the hole
     - The marker goes in sequence, before the first message after the
       hole.
   * - A ``COMMIT`` and a message of the same slot
     - The commit is ordered between two messages. Earlier messages use the
       old entry and later ones the new entry, and the clear of the slot
       goes in sequence between them.
   * - Two ``COMMIT`` writes
     - They are taken in write order.
   * - A table commit and a reset clear
     - Both clear the slot and set it stale. The order is free.
   * - A ``COMMIT`` and a snapshot record of that slot
     - The record's code, limit-down price and tick size come from one
       table entry, the one in force at the record's sequence points or the
       next one.
   * - The snapshot reader and a commit of the same side
     - The reader never takes a half-written record. It retries after the
       commit.
   * - A dirty flag set and its clear by the reader in the same cycle
     - The set wins, and the instrument is published again.
   * - A register write and a soft reset of the same domain
     - A write to a domain in reset completes with status 1 and has no
       effect. A ``SOFT_RESET`` write that sets a bit completes only after
       that domain shows down in ``DOMAIN_UP``, so every later command to
       it gets status 1 until the bit is cleared. After a write that clears
       the bit, commands can see the domain down until its release.
   * - A host access and a domain in reset or with its clock stopped
     - The access completes at once with status 1 and no effect.
   * - An access in flight and the loss of its domain
     - It completes with status 1 or 2. A write may or may not have taken
       effect.
   * - An access in flight to another domain and a ``usb_clk`` reset
     - It takes effect there once or not at all, and no access runs after
       the release that the host did not send.
   * - A counter event and a write or read of that counter
     - The order is free. The event of that cycle may or may not be counted
       or seen.
   * - Two bridge commands
     - They are executed one at a time in order.
   * - A ``tx_clk`` reset and records in the publish FIFO
     - The records are lost and published again, because every dirty flag
       is set at the release.

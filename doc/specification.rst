=====================================
Depth-of-Book Appliance Specification
=====================================

1 Design
========

The appliance rebuilds the ten best price levels of each side of 52 futures
instruments, 26 in each of two market segments, and publishes them as a
conflated top-10 snapshot stream on a fifth gigabit port. Each segment
arrives on redundant lines A and B as UDP datagrams in the normalizer's own
format. The device is an LFE5U-85F in CABGA554, closed first at speed grade
8 and then at grade 7 with the same pins, rates and latency. Control and
statistics go through a USB FIFO bridge.

A message passes through five stages: the receive MAC and UDP filter of its
line, the A/B arbiter of its segment, the decoder of its segment, the ladder
engine of its side and the conflation store. Each engine owns one side of
the instruments of one segment, and there are four engines. For every ladder
an engine keeps a 512-tick window of quantities in block RAM, an occupancy
bitmap of the whole ladder of up to 4,096 ticks and a small sorted cache of
the best levels. The external 512K x 36 SRAM holds the complete copy of
every quantity.

The fixed-tick ladder and the best-level cache follow "Exploring the
Potential of Reconfigurable Platforms for Order Book Update", Sections III
and IV. A level's tick is its price's offset above the limit-down price
divided by the tick size, and a level holds one aggregate quantity. Unlike
that design, the full ladders cannot stay on chip. The 104 ladders of 4,096
ticks at 36 bits need 15.3 Mbit against 3.8 Mbit in all 208 EBRs. Only a
window of each ladder is therefore held on chip, and the rest lives in the
SRAM.

2 Units and Resources
=====================

The units are listed below with their estimated size. The utilization report
of each build is recorded as measured and is never adjusted to match this
table.

.. list-table:: Units and estimated resources
   :header-rows: 1

   * - Unit
     - Count
     - Clock
     - LUTs each
     - EBRs each, estimate
     - EBRs each, plan
     - Multipliers each
   * - Feed MAC and UDP filter
     - 4
     - ``rx_clk[n]``
     - 2,000
     - 1
     - 1
     - 0
   * - A/B arbiter, gap and refresh
     - 2
     - ``book_clk``
     - 1,200
     - 2
     - 8
     - 0
   * - Decoder, instrument map, price to tick
     - 2
     - ``book_clk``
     - 1,500
     - 1
     - 1
     - 4
   * - Ladder engine (one side, 26 instruments)
     - 4
     - ``book_clk``
     - 6,500
     - 30
     - 34
     - 0
   * - SRAM controller and recenter arbiter
     - 1
     - ``sram_clk``
     - 2,500
     - 4
     - 4
     - 0
   * - Conflation, packetizer, publish MAC
     - 1
     - ``book_clk``, ``tx_clk``
     - 4,000
     - 6
     - 18
     - 0
   * - USB bridge, register bus, counters
     - 1
     - ``usb_clk``
     - 1,800
     - 2
     - 2
     - 0
   * - Latency and rate monitor
     - 1
     - ``book_clk``
     - 1,200
     - 2
     - 2
     - 0
   * - Total
     -
     -
     - 48,900
     - 144
     - 184
     - 8

The LUT estimate is 48,900 of 83,640 (58 %) and the multipliers are 8 of
156. The engine estimate is the requirements' figure for 24 instruments.
The plan needs more block RAM than the estimate in three units. Each line
FIFO holds 512 entries of 144 bits, which is 1,024 words of 72 bits in four
EBRs (Section 9.3 gives the reason). An arbiter owns the FIFOs of both lines
of its segment and takes 8 EBRs. Each engine writes its own side-record store four EBRs (144 bits)
wide so that a commit takes four cycles, which gives 16 EBRs of record
stores and 2 for the rest of the conflation unit, 18 in all. The record
store of an engine holds 32 slots, so it does not grow with the instrument
count.

The instrument count per segment is one top-level parameter (``SLOTS``). The
product build has 26, and the 24-instrument build is kept as a parameter
value that builds and runs. Every per-slot store follows it. An engine needs
one window EBR per ladder and a bitmap of 64 words of 64 bits per ladder.
Eight ladders share a bitmap bank of 512 words stored two EBRs wide
(512 x 72), so 26 ladders need four banks, and the fourth holds only
ladders 24 and 25 in 128 of its words. The EBR count of each build is
listed below. The measured figure is the DP16KD count after synthesis.

.. list-table:: Block RAM against the instrument count
   :header-rows: 1

   * - Instruments per segment
     - Window EBRs per engine
     - Bitmap words per engine
     - Bitmap EBRs per engine
     - Engine EBRs
     - Device total, plan
     - Device total, measured
   * - 24
     - 24
     - 1,536
     - 6
     - 30
     - 168 of 208 (81 %)
     - 163 (release of 13febd1)
   * - 26
     - 26
     - 1,664
     - 8
     - 34
     - 184 of 208 (88 %)
     - 179 (``make synth GRADE=7 SLOTS=26`` at 9ae0168)

The measured totals are 5 below the plan, because the SRAM controller
takes 2 EBRs, the monitor 1 and the bridge none, against 4, 2 and 2 in the
plan. Each engine holds 34 EBRs (30 in the 24-instrument build), so its
EBRs are fixed in two EBR rows beside the decoder of its segment (Section
2.1).

2.1 Floorplan
-------------

The device's 208 EBRs lie in four rows of 52 sites, at rows 22, 46, 70 and
82 in nextpnr tile coordinates, and its multipliers in three DSP rows, at
rows 10, 34 and 58. Segment 1 takes the upper two EBR rows beside bank 7
and segment 0 the lower two beside bank 6. The floorplan fixes the EBRs of
every engine and the EBR and multipliers of every decoder to sites, and the
placer then pulls each unit's logic towards its own RAMs. Regions around the
engine logic were tried first and made the static placer's legaliser stall
and HeAP find no legal placement, so the engine logic has no region.

The 34 EBRs of an engine lie in two EBR rows of its segment and span 43 to
45 columns, and its logic forms a block between the two rows. The upper row
holds window groups 0 and 1, bitmap banks 0 and 1 and window group 2 in
that order. The lower row holds window group 6, bitmap bank 3, window groups
3 and 4, bitmap bank 2 and window group 5. The bitmap banks sit mid-row so
that the refill's search logic lies among the window lanes. Window group 6
and bitmap bank 3 take the four sites to the left of the engine's others in
the lower row, which keeps the sites at the right edge free for the SRAM
controller beside its banks. Engine 3 places bitmap bank 3 to the left of
its others in the upper row instead, because decoder 1's store sits among
the free sites of row 46. The two engines of a segment sit side by side,
and the decoder's store sits between them, with its multipliers at the same
columns in the DSP row above the store.

The fixed sites are listed below. The EBR sites of a row lie at 52 columns
from 4 to 120, and a range of columns takes every site inside it.

.. list-table:: Fixed sites
   :header-rows: 1

   * - Unit
     - EBR sites
     - Multiplier sites
   * - Engine 0 (``g_eng[0]``)
     - row 70, columns 42 to 78, and row 82, columns 33 to 73
     -
   * - Engine 1 (``g_eng[1]``)
     - row 70, columns 84 to 118, and row 82, columns 75 to 114
     -
   * - Engine 2 (``g_eng[2]``)
     - row 22, columns 42 to 78, and row 46, columns 33 to 73
     -
   * - Engine 3 (``g_eng[3]``)
     - row 22, columns 80 to 118, and row 46, columns 75, 78 and 84 to 114
     -
   * - Decoder 0 (``g_dec[0]``)
     - row 70, column 80
     - row 58, columns 78, 79, 82 and 83
   * - Decoder 1 (``g_dec[1]``)
     - row 46, column 80
     - row 34, columns 78, 79, 82 and 83
   * - Publish FIFO (``u_pub.u_fifo``)
     - row 22, columns 33 and 35
     -
   * - SRAM fill response FIFO (``u_sram.u_fill_response``)
     - row 46, columns 118 and 120
     -

In the 24-instrument build an engine has no window group 6 and no bitmap
bank 3. Its 30 EBRs take 16 sites of the upper row and 14 of the lower row,
from column 42 for engines 0 and 2 and from column 84 for engines 1 and 3,
and the sites of window group 6 and bitmap bank 3 stay free.

The publish FIFO is read in ``tx_clk`` by the packetizer beside the
transmit pins at the top left. Placed freely, one of its two EBRs went to
the bottom right in a grade-7 run of 010e74c, and the read pointer's route
to it set ``tx_clk`` at 119.96 MHz, so both take the free sites of row 22
nearest the packetizer. The SRAM controller's fill response FIFO takes
the last two sites of row 46, beside the controller, after the release run
of 1c9dfcd placed one of its EBRs at row 22, column 31, which left
``sram_clk`` 0.04 ns of slack on grade 7 seed 1.

The fixed sites leave the free EBR sites listed below, as
``flow/floorplan.py`` printed them for the grade-8 netlists of b092803 with
26 and 24 instruments, in nextpnr runs stopped before placement. The table
predates the fixed sites of the publish FIFO and the fill response FIFO,
which take two more sites each, in row 22 and in row 46. With the publish
FIFO fixed, the same print for the grade-7 netlist of 1c9dfcd at 26
instruments showed 16 free sites in row 22. Between the engines only column
82 of rows 46 and 70 stays free. The 37 EBRs that are placed freely are the
16 of the line FIFOs, 4 of the receive lines, 16 of the record stores and 1
of the monitor, in both builds.

.. list-table:: EBR sites per row
   :header-rows: 1

   * - Row
     - Fixed
     - Free
     - Free columns
     - Free, 24 instruments
   * - 22
     - 34
     - 18
     - 4 to 40, 120
     - 20
   * - 46
     - 35
     - 17
     - 4 to 31, 82, 116 to 120
     - 23
   * - 70
     - 33
     - 19
     - 4 to 40, 82, 120
     - 19
   * - 82
     - 36
     - 16
     - 4 to 31, 116 to 120
     - 24
   * - Total
     - 138
     - 70
     -
     - 86

The floorplan stops with an error when an engine EBR has no site, when the
EBRs of a placement region outnumber the free EBR sites inside it, or when
the EBRs placed freely outnumber the free sites of the device.

The receive lines and line FIFOs of each segment are kept in a region on
the left edge beside their bank, which reaches the EBR rows that hold the
FIFOs. The regions are listed below in nextpnr tile coordinates, with both
corners included.

.. list-table:: Placement regions
   :header-rows: 1

   * - Region
     - Units
     - Bank of the pins
     - Columns
     - Rows
   * - Segment 0
     - receive lines 0 and 1, line FIFOs 0 and 1
     - 6
     - 2 to 40
     - 47 to 80
   * - Segment 1
     - receive lines 2 and 3, line FIFOs 2 and 3
     - 7
     - 2 to 40
     - 11 to 46

Each region holds the 10 EBRs of its segment's receive lines and line
FIFOs. They find 17 free sites in row 70 for segment 0 and 30 in rows 22 and
46 for segment 1, and 17 and 34 in the 24-instrument build, before the
publish FIFO took two sites of row 22; with it, segment 1 finds 28 at 26
instruments.

The four message response RAMs of the SRAM controller (the distributed RAM
of each engine's response crossing, SRAM timing document, Section 10.1) are
kept in a third region, columns 98 to 124 and rows 34 to 64, beside the
controller's pipeline. Each is written in ``sram_clk`` from the data pins'
input registers on the right edge, rows 11 to 86, and read in ``book_clk``
into a register that the placer may put beside its engine. Placed freely,
engine 0's RAM lay as far left as column 48, and the capture into it took
4.9 to 5.0 ns of routing after the read-word select, which set ``sram_clk``
at 119.52 to 123.47 MHz on three of four grade-7 seeds of 010e74c. With the
region, in runs of the same netlist (runs/024), seeds 1 and 2 reached 133.00
and 135.70 MHz. The rest of the SRAM controller, the arbiters, the
publisher, the bridge and the monitor are placed freely.

3 Message Rates
===============

A full feed frame carries 45 messages. Its length on the wire is derived
below.

.. list-table:: Feed frame on the wire
   :header-rows: 1

   * - Part
     - Bytes
   * - Preamble and SFD
     - 8
   * - Ethernet header
     - 14
   * - IPv4 header
     - 20
   * - UDP header
     - 8
   * - Datagram header
     - 16
   * - 45 messages of 32 bytes
     - 1,440
   * - Frame check sequence
     - 4
   * - Inter-frame gap
     - 12
   * - Total
     - 1,522

At 1 Gb/s a full frame takes 12,176 ns, which gives 45 / 12.176 µs = 3.696
million messages a second sustained on one line. The specification's figure
of 3.69 million is this rate rounded down. Inside a datagram a message takes
32 bytes, 256 ns, which is 3.906 million messages a second. All of a
segment's traffic may land on one side of one instrument, and every engine
must then take the full rate of its segment.

The book-clock cycles available per message follow from these rates.

.. list-table:: Cycle budget per message
   :header-rows: 1

   * - Grade
     - Book clock
     - Cycles per message in a datagram
     - Cycles per message sustained
     - Engine service
     - Spare in a datagram
   * - 8
     - 93.75 MHz
     - 24
     - 25.4
     - 18
     - 6
   * - 7
     - 83.33 MHz
     - 21.3
     - 22.5
     - 18
     - 3.3

The 82 bytes between the messages of two frames take 656 ns, which is 61
book cycles on grade 8 and 54 on grade 7.

The publish port carries snapshot records of 200 bytes, seven to a datagram.
A full publish frame is 1,416 bytes of payload and 66 bytes of headers,
preamble, check sequence and gap, 11,856 ns in all. The port therefore
carries about 590,000 records a second. When all 52 instruments are dirty,
as after a ``tx_clk`` reset, they take eight datagrams, at most
8 x 11,856 ns = 94.8 µs on the wire. The feed brings up to 7.8 million
messages a second, and the output relies on conflation.

4 Clocks
========

A 25 MHz board oscillator feeds two PLLs. PLL A drives ``book_clk`` and
``sram_clk`` from one VCO, and PLL B drives ``tx_clk``. Each feed line runs
on its PHY's receive clock ``rx_clk[n]`` and the bridge on its own 60 MHz
``usb_clk``. The clock domains, the PLL settings, every crossing between two
domains and the routed bound on each are given in "Clock and Reset Plan",
Sections 1, 3 and 5.

On grade 8 the book clock is 750 MHz / 8 = 93.75 MHz, which gives 24 cycles
for each 256 ns message inside a datagram. Grade 7 cannot keep that clock,
so its book clock is derived from the engine's worst case and the routed
design. The engine serves a message in at most 18 cycles, and a message can
arrive up to 2 cycles later than its slot in the datagram because of the
crossing from ``rx_clk``. The engine therefore needs at least 20 cycles in
every 256 ns, 78.125 MHz. Each spare cycle above that shortens the drain of
a backlog after a hole (Section 12.2), so the grade-7 book clock is the
highest that the routed design meets among the clocks that a VCO giving the
125 MHz ``sram_clk`` can divide down to: 625 MHz / 8 = 78.125 MHz,
750 MHz / 9 = 83.33 MHz and 625 MHz / 7 = 89.29 MHz. With its book clock
at 78.125 MHz the routed grade-7 design reached 85.35 to 88.79 MHz on four
seeds (runs/017-release-f679b13.md), short of 89.29 MHz, so the grade-7
book clock is 83.33 MHz, from the
same 750 MHz VCO as grade 8, whose divider of 6 gives ``sram_clk``. It
gives 21.3 cycles for each message inside a datagram. Routed at 83.33 MHz,
the grade-7 design met every clock on the same four seeds with the same
delays (runs/018-release-13febd1.md). With 26 instruments its book clock
reached 82.12 to 91.97 MHz on four seeds at b9c285b, and seed 3 missed
83.33 MHz on a record store's output across the device
(runs/023-release-b9c285b.md).

5 Data Formats
==============

The byte layouts of the feed datagram, the publish datagram, the snapshot
record and the registers are given in "Depth-of-Book Appliance Interface
Specification". The line FIFO entry, the segment stream and the engine
command are given in "Unit Interfaces of the Depth-of-Book Design",
Section 2.

The SRAM word address is formed as listed below. The slot field has room for
32 slots, of which 26 are used (24 in the 24-instrument build).

.. list-table:: SRAM word address (19 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 18
     - segment
   * - 17
     - side, 0 bid and 1 ask
   * - 16:12
     - slot
   * - 11:0
     - tick

With 26 instruments per segment 2 x 2 x 26 x 4,096 = 425,984 of the 524,288
words are used, and with 24 instruments 393,216. The highest address in use
is that of segment 1, ask side, slot 25 and tick 4,095, which is
0x79FFF (499,711). Slots 26 to 31 of each side are never addressed.

A word holds a 32-bit quantity and four even-parity bits, one per byte. Byte
b of the quantity (bits 8b+7 to 8b) is placed on ``DQ[9b+7:9b]`` and its
parity bit on ``DQ[9b+8]``. Each group of nine bits holds an even number of
ones. Every write stores the whole word. A word is read only for a level
that is occupied, and every occupied level was written after the last clear
of its side. The SRAM therefore needs no initialization.

6 Decoder
=========

6.1 Instrument Table
--------------------

The decoder of a segment maps the feed instrument code to a slot through a
table of ``SLOTS`` entries. An entry holds the instrument code, the
limit-down price, the tick size, the ladder length, the tick-size reciprocal
and an enable bit. The host loads an entry through shadow registers and
then writes the slot number to ``COMMIT``. The registers are listed in
"Depth-of-Book Appliance Interface Specification", Section 3.

The commit is taken at the next boundary between two segment items, or at
once when the segment is idle. Every message decoded before it uses the old
entry and every message after it the new one. The decoder then sends
``OP_CLEAR`` for that slot to both engines, in order with the messages. The
clear empties both sides of the slot, cancels their refreshes and sets their
stale and dirty flags. Commits are taken in the order they were written. A
commit of a slot number at or above ``SLOTS`` is ignored. If two enabled
entries hold the same code, the lower slot is used.

6.2 Price to Tick
-----------------

For a price p of an instrument with limit-down price L, tick size s and
ladder length n, the decoder computes the tick as follows.

::

    diff        = p - L                    65 bits signed, no price wraps
    off band    when diff < 0 or diff > (n - 1) * s
    tick        = (diff * R) >> 28         R = ceil(2^28 / s), from the host
    off tick    when tick * s != diff

The tick size is 1 to 65,535 and the length is 1 to 4,096. An on-band
difference is at most 4,095 x 65,535 = 268,365,825, below 2^28. The
reciprocal is at most 2^28 and needs 29 bits.

For an on-tick price the result is exact. Write R = 2^28 / s + e with
0 <= e < 1 and diff = t * s with 0 <= t <= 4,095.

::

    diff * R = t * 2^28 + t * s * e
    0 <= t * s * e < t * s = diff < 2^28
    (diff * R) >> 28 = t

The error term t * s * e / 2^28 is below one, and the shift discards it.
An off-tick price has diff = t * s + r with 0 < r < s. Such a difference is
not a multiple of s. Then tick * s differs from diff for every tick, and
the multiply-back check rejects it. Because every accepted price satisfies
tick * s = diff exactly, a wrong reciprocal from the host can only cause
off-tick drops and never places a level at a wrong tick.

6.3 Results
-----------

The decoder checks a message in the order of the table below and counts it
once, by the first check it fails. Every item advances the sequence, whether
or not it changes a book.

.. list-table:: Decoder checks
   :header-rows: 1

   * - Message
     - Command
     - Counter
   * - type byte outside 1 to 4, or side byte above 1
     - ``OP_NONE``, no slot
     - ``INVALID_TYPE``
   * - heartbeat
     - ``OP_NONE``, no slot
     -
   * - unknown or disabled instrument code
     - ``OP_NONE``, no slot
     - ``UNKNOWN_INSTRUMENT``
   * - known instrument, off-band price
     - ``OP_NONE`` with the slot and the refresh flags
     - ``OFF_BAND``
   * - known instrument, off-tick price
     - ``OP_NONE`` with the slot and the refresh flags
     - ``OFF_TICK``
   * - add, reduce or level refresh with a valid price
     - ``OP_ADD``, ``OP_REDUCE`` or ``OP_SET`` with the slot and tick
     -

Only the level update of an off-band or off-tick message is suppressed. Its
refresh begin and refresh end flags still reach the engine in sequence, so
a refresh whose first or last message carries a bad price still clears and
repairs the side.

7 Ladder Engine
===============

7.1 Operation
-------------

An engine takes its commands one at a time in arrival order and finishes the
work of one before starting the next, in at most 18 book cycles on both
grades. A command queued behind the backlog of a hole can also wait for a
refill, within the bound of Section 7.5. Posted SRAM writes, spare refills, window fills and the side-record
commit complete in the background. The commit latches the side record in
one cycle and is written into the record store while the next command is
served. Background work uses only the RAM ports that the message path
leaves free. Fills use the window write port, refills the bitmap read port
and commits the record store.

Each ladder holds the state listed below.

.. list-table:: Ladder state
   :header-rows: 1

   * - State
     - Storage
     - Organization
   * - Window quantities
     - one EBR per ladder, 512 words of 35 bits
     - slot = tick[8:0], word = 32-bit quantity and 3-bit tag tick[11:9]
   * - Occupancy bitmap
     - 64 group words of 64 bits in the engine's shared bitmap EBRs, and a
       64-bit summary word in distributed RAM
     - bit g of the summary is set while group g holds an occupied level
   * - Best-level cache
     - distributed RAM
     - ten published entries and two spares of tick and quantity, best
       first
   * - Window base, epoch, stale and refresh state
     - registers
     -

A level is occupied exactly when its bitmap bit is set. A group word is
valid only while its summary bit is set, and a clear of a side clears its
summary word alone. A stored quantity of an empty level is never used, so
an add to an empty level needs no read.

The window words of four ladders are kept in four 2K x 9 EBRs, each EBR
holding a nine-bit lane of all four. A group of two ladders left at the end
uses two 1K x 18 EBRs, so 24 and 26 ladders take 24 and 26 EBRs. Both
window ports are registered in front of the EBRs, so reads and writes keep
their order. The read register of each EBR is cleared by its synchronous
reset while its group is not read, and the ladder select is an OR over the
groups. A window read returns its word three cycles after the address, and
it holds every write presented before the read.

7.2 Window
----------

The window is a direct-mapped, tagged, write-through cache of the SRAM. Any
512 consecutive ticks map to distinct slots. A slot holds tick t when its tag
equals t[11:9], and then its quantity equals the SRAM copy of t. Every
change of a quantity is written to the SRAM, and also to the slot when the
slot holds that tick or the tick lies inside the window. A write to the slot
sets its tag.

The window base of a bid ladder places the best level 383 ticks above the
base, and that of an ask ladder 128 ticks above it. Levels better than the
best are empty. Only 128 ticks are kept on the better side for drift, and
383 on the side where the book extends. A recenter is triggered when the
best level moves more than 64 ticks from its anchor. Between recenters a
bid's best stays within ticks 319 to 447 of the window and an ask's within
64 to 192. The recenter sets the new base, increments the ladder's epoch and
queues a prefetch of the occupied levels in the newly covered range. Until
a slot is loaded its tick takes the SRAM path. A recenter therefore holds its
own ladder only for the base update, inside the service of the command that
caused it, and never holds another ladder.

The recenter loader reads the prefetch from the SRAM at the lowest priority.
A fill carries its tick and the ladder's epoch. It is applied through the
window write port in order with message writes, and only while the epoch is
unchanged and the slot's tag still differs from the tick. Every message
write to a tick inside the window sets that slot's tag, and a fill that
arrives after any such write is dropped.

The loader scans the covered range one tick a cycle and keeps at most four
fills in flight. A fill holds its list entry from the request until its
window write, about the fill round trip plus six cycles, so a fully occupied
window of 512 levels loads at one tick every (round trip + 6) / 4 cycles.
A round trip of 16 book cycles, for example, gives 5.5 cycles a tick, or
30 µs at 93.75 MHz. A longer list would bring the load down to the scan's
own limit of one tick every two cycles.

7.3 SRAM Path
-------------

A quantity is read from the SRAM only for an occupied level that is neither
in the best-level cache nor held by its slot. A command therefore needs at
most one SRAM round trip, and the 18-cycle service includes it.

The SRAM controller keeps one in-order queue per engine for message reads
and writes, and a separate queue for fill reads. A fill read is issued only
after every write that its engine posted before the fill was requested. A
read returns the data of the latest write to its address accepted before it
from the same engine, forwarded inside the controller where the SRAM has
not yet stored it. The engine marks a command's read with tag bit 15 low
and a refill read with it set, because the controller takes command reads
first (Section 13). A parity error on a message read, a refill read or a
window fill is counted (``PARITY_ERRORS``), and the side is set stale until
its next refresh because its quantity cannot be trusted. A fill whose word
fails parity is never installed. Its slot keeps its old tag, so the tick
stays on the SRAM path, and the loader reports the error with the ladder
number, which sets the side stale in the same way as a message read. A
refill or fill error takes effect once no command holds the ladder.

7.4 Best-Level Cache and Refill
-------------------------------

The cache holds the ten published levels and two spares. A removal from the
ten published entries promotes the first spare at once, and the ladder then
needs a refill. A refill finds the next occupied tick beyond the last entry
and fetches its quantity. It runs in two stages, the search and the landing
register, which work on different refills at once.

The search takes one ladder at a time. It reads the summary word and at
most two group words (the last entry's own group, then the next occupied
group), and then the target's window slot. When the slot's tag holds the
target, its quantity is taken from the slot, and otherwise the target needs
an SRAM read. The landing register holds one target with its ladder. A
target found by the search moves into it once it is empty, asks for its
SRAM word there, and installs at the tail of its own ladder in the first
cycle in which no command holds that ladder. The SRAM read is issued only
from the landing register, so at most one refill read is awaited at a time.
A refill read carries a generation number, and the response of a read that
was since abandoned is discarded.

While a landing target waits, the search serves the next ladder that needs
a refill, so its search and slot read are hidden behind the landing
target's SRAM read. The search picks a ladder in the order listed below.
Ladders with a command in flight are left out.

.. list-table:: Search order
   :header-rows: 1

   * - Order
     - Ladder
     - Search
   * - 1
     - a ladder down to its ten published entries
     - beyond the last entry, or beyond the landing target on the landing
       ladder
   * - 2
     - any other ladder that needs a refill
     - beyond the last entry
   * - 3
     - the landing ladder, while it has two or more levels beyond the cache
     - beyond the landing target

A search beyond the landing target serves the next refill of the same
ladder, which a flood of removals on one ladder needs. It gives way, and
its target is dropped, as soon as another ladder needs a refill, unless
the landing ladder is down to ten entries. It ends as well, with its
target, as soon as the landing target's install fills the cache, because
the ladder then needs nothing more until its next removal. A target that
moves into the
landing register frees the search, which in the same cycle goes on beyond
it or takes the next ladder in the order above.

The steps of a refill from the SRAM are listed below. They were counted in
runs of ``python3 tb/run_session.py --only sparse_two_ladders
sparse_top_removal`` and of their ``_g7`` entries (``--long``) on the
source of 0825a21, with a probe of the refill's state bound into the
testbench for those runs only. Each figure holds on both grades.

.. list-table:: Refill from the SRAM
   :header-rows: 1

   * - Step
     - Book cycles
   * - Removal's END to the summary read of the ladder, search free
     - 3 to 6
   * - Summary read to the target, own group (next group)
     - 6 (9)
   * - Window slot read, asked in the cycle the target is found
     - 3, or 4 when a command's accept takes the port
   * - SRAM read, grant to response
     - 12
   * - Response to install
     - 1, or up to 8 while a command holds the ladder
   * - Install to the SRAM grant of the target waiting for the register
     - 1 to 2

The search stage therefore takes at most 6 + 9 + 4 = 19 book cycles, and
the landing register 12 + 1 + 2 = 15. One refill completes every 19 book
cycles or less, against a message every 24 book cycles on grade 8 and 21.3
on grade 7. A message removes at most one cached level, so refills keep
pace with any traffic, spread over any number of ladders. Commands take the
bitmap and window read ports in their accept cycle and the summary port in
their READ cycle, which delays a search by at most one cycle per port and
command. A refill read may take the message port while a command is in
CALC or APPLY, because the command's own read has been issued by then.

A ladder waits only when a command arrives while it is down to ten entries
with a refill outstanding, which takes two removals of that ladder before
the first one's refill has installed. When removals alternate over any
number of ladders, or flood one ladder, a refill's search finds the search
stage free, and the previous refill has left the landing register by the
time its own search ends. Each install therefore follows its removal by at
most 19 + 1 + 15 = 35 book cycles, and a ladder that a second removal took
down to ten entries is back at eleven by then. The counted runs reached 35
cycles on grade 8 and 33 on grade 7. The command after the second removal
arrives two message intervals after the first removal, 48 book cycles on
grade 8 and 42.7 on grade 7, and does not wait.

A search beyond the landing target is speculative, because it serves only
a removal of its ladder that comes before the landing target installs.
When removals of one ladder are mixed with removals of another, that
search either gives way and loses its work or delays the other ladder, and
a command can wait. The engine unit testbench measures the longest wait
for repeated patterns of removals on two sparse ladders (A and B), one
command every 21 to 22 book cycles (grade 7) and every 24 to 25 (grade 8).
The results of ``python3 tb/unit/run_units.py --only ladder_engine`` on
the source of db3c8ff are listed below, beside those of 00da104, where
the search went on after the cache was full.

.. list-table:: Longest wait of a command in book cycles, two sparse ladders
   :header-rows: 1

   * - Pattern
     - 21 to 22 cycles a command
     - 24 to 25 cycles a command
     - 21 to 22 cycles, 00da104
   * - AB
     - 0
     - 0
     - 0
   * - AAB
     - 1
     - 0
     - 9
   * - AAAB
     - 1
     - 0
     - 8
   * - AABB
     - 1
     - 0
     - 1
   * - AAAAAAAB
     - 0
     - 0
     - 4

A removal command takes 6 cycles, so every case stays well within the 18
book cycles of hold and service. The testbench fails a wait above 12
cycles at the grade-7 spacing and any wait at the grade-8 spacing. The worst pattern
over all traffic was not derived. Removals that come faster than one a
message interval, as in the drain of a backlog after a hole (Section 12.2),
can also make a command wait for a refill, within the bound of Section 7.5.

A refill in flight is a reservation of the cache tail of its own ladder.
The landing target and the search target are each corrected, retargeted or
cancelled by every command on their own ladder that changes the ladder at
or beyond the last cached tick, by every insertion that shifts the spares
and by every clear. A command compares its ladder with the landing ladder
and with the search's ladder when it ends, and acts only on the parts of
the refill that are on its own ladder. A target found empty when its
quantity arrives is never installed, and the search takes the ladder
again. A message that sets the target's quantity while its read is in
flight installs the message's quantity instead. A target whose ladder's
cache is full is dropped, even when a message sets it. The need flag that
starts a search can lag an install by two cycles, so a search that finds
its ladder full does nothing, a target is checked against the count again
before it moves in, and a landing target whose ladder is full is dropped.
A refill response that arrives in the cycle its landing target is aborted
is void, because the target waiting behind can move in during the next
cycle. The target found
beyond the landing target reserves the entry after it, and every command
that changes a level of the ladder outside the cache drops it. The number
of times a refill can be restarted is bounded, and the ten published
entries are complete whenever the ladder holds ten levels. The engine holds
its next command while a ladder is down to ten entries with a refill
outstanding. The exact conditions are those of Section 16.

7.5 Hold Behind a Backlog
-------------------------

When a hole is filled, the messages that waited behind it reach the engine
back to back (Section 12.2). A removal of a cached level is served in 6
cycles, faster than a refill completes, so a ladder whose best levels are
removed in turn is soon left with its ten published entries and a refill
outstanding. The engine then holds its next command until the first refill
of that ladder installs. This section bounds that hold from the engine's
own steps.

The hold is counted from the END cycle E of the command that left the
ladder at ten entries. That command keeps ``cmd_ready`` low from its END
cycle on. The install in cycle I clears the ladder's urgent flag, ready is
formed in I + 1 and ``cmd_ready`` is high in I + 2, when the waiting
command is accepted. The command therefore waits I - E + 1 cycles at the
idle engine, which is the ``hold`` of the trace.

While the engine holds, no command takes a RAM port, so the steps of a
refill are fixed. They are listed below, with r the SRAM round trip at the
engine's message port, from the cycle the request is presented to the cycle
its response arrives. The figures were read from the RTL in ``rtl/eng/``
and counted in ``ladder_engine_backlog`` on the RTL of 865b900, which later
commits leave unchanged, with a probe of the refill's state bound into the
testbench for that run only.

.. list-table:: Refill steps while the engine holds
   :header-rows: 1

   * - Step
     - Book cycles
   * - END of a command to the pick of its ladder, search free
     - 2
   * - Pick to the summary read
     - 1
   * - Summary read to the target, own group (next group)
     - 6 (9)
   * - Target to its window slot word
     - 3, and 1 more for each fill write of the same ladder, at most 4
   * - Slot word to the SRAM grant, landing register free
     - 1
   * - SRAM grant to install (L)
     - r + 4
   * - Install to the grant of the target waiting in the search
     - 1
   * - A target's grant to the pick of the next ladder
     - 1

A search thus takes at most 1 + 9 + 3 + 4 + 1 = 18 cycles from its pick to
its SRAM grant. The fill writes are counted because the loader keeps at
most four fills in flight and a refill's slot read waits out a fill write
of its own ladder. The round trip r is 12 cycles at most, the round trip
that still gives an SRAM-path command its 18 cycles of service ("SRAM
Interface Timing Budget", Section 10, and the slowest SRAM of the engine's
unit testbench). This gives L = 16.

With one ladder waiting, every command up to E was on that ladder, so the
search could not pick it before E. Its refill is picked 2 cycles after E,
searched in 18 cycles and installs L cycles after its grant, so
I - E = 20 + L. A refill of the ladder already in the landing register or
in the search installs sooner.

With two ladders or more, at most two refills of other ladders stand ahead
of the waiting ladder's: the landing target (K) and the target of the
search (M). The command that ends at E posts its write in that cycle and
the next, when no refill read can take the port, so K was granted at E - 1
at the latest and installs by E - 1 + L. M was picked by E + 1, either when
K moved into the landing register or in the cycle after the command ended,
when that command aborted a search of its own ladder and the pool still
held the ladder as busy. M is granted when both its search and K are done.
The waiting ladder is urgent and in the pool from E + 2, so it is the
search's next pick, one cycle after M's grant. The sum is listed below.

::

    grant of M            E + max(L, 19)
    grant of the ladder   grant of M + max(L + 1, 19)
    install               grant of the ladder + L

The bounds are listed below for the 12-cycle round trip and for the
9 cycles of a read at coinciding clock edges.

.. list-table:: Hold bound by ladders waiting
   :header-rows: 1

   * - Ladders waiting
     - Hold (cycles)
     - r = 12
     - r = 9
   * - 1
     - L + 21
     - 37
     - 34
   * - 2 or more
     - max(L, 19) + max(L + 1, 19) + L + 1
     - 55
     - 52

The held command's own service stays within the 18 cycles of Section 7.1.
The unit testbench queues 36 removals of each of 1, 2, 3 and 26 sparse
ladders back to back with SRAM reads of 9 to 12 cycles. Its longest holds
are listed below (``python3 tb/unit/run_units.py --only
ladder_engine_backlog`` at c9b8e5c).

.. list-table:: Longest hold in the engine unit testbench
   :header-rows: 1

   * - Ladders
     - Engine 0
     - Engine 1
     - Bound
   * - 1
     - 31
     - 33
     - 37
   * - 2
     - 33
     - 32
     - 55
   * - 3
     - 45
     - 42
     - 55
   * - 26
     - 45
     - 43
     - 55

Once commands wait, a backlog of removals drains at the pace of the
refills. The search starts the next ladder one cycle after a grant and
needs 12 or 15 cycles to its next grant (own or next group, plus any fill
writes), and the landing register takes L + 1 cycles a refill, so refills
complete about every 17 cycles with r = 12. The unit testbench drained
1, 2, 3 and 26 ladders at 16.4, 14.4, 14.1 and 16.1 cycles a removal,
below the 18 cycles of the budget queue. A fill write on many refills in a
row would bring a refill from the next group to 19 cycles, so no
drain rate is claimed, and the recovery bound of Section 12.2 judges it.

A command is behind a backlog when its message, or its gap marker, is in
the recovery histogram of Section 12.2. Its hold may reach the bound for
the ladders waiting, and its service must stay within 18 cycles. Every
other command keeps hold and service within 18 cycles. The ladders waiting
are those of the engine's side that its level commands changed in the
2,000 book cycles before the command's accept, and at least one. A ladder
changed earlier has no refill left. Each ladder has at most two refills
outstanding, and a refill takes at most 27 cycles even with commands in
between, because each command delays a search by at most one cycle per
port (Section 7.4) and a refill read by at most the 6 cycles of a command.
The 62 refills of 31 ladders therefore complete within 1,674 cycles.

8 Book Update Rules
===================

The engine of the message's side applies the rules below to the level at
the message's tick. Every one of them advances the engine's applied
sequence number.

.. list-table:: Level updates
   :header-rows: 1

   * - Command
     - Level before
     - Result
     - Counter
   * - add q
     - empty, q > 0
     - occupied with q
     -
   * - add q
     - empty, q = 0
     - stays empty
     -
   * - add q
     - occupied with v
     - v + q, saturating at 0xFFFFFFFF
     - ``QTY_OVERFLOW`` when v + q exceeds 0xFFFFFFFF
   * - reduce q
     - occupied with v, q < v
     - v − q
     -
   * - reduce q
     - occupied with v, q = v
     - empty
     -
   * - reduce q
     - occupied with v, q > v
     - empty
     - ``REDUCE_BELOW_ZERO``
   * - reduce q
     - empty
     - unchanged
     - ``REDUCE_EMPTY``
   * - level refresh q
     - any, q > 0
     - occupied with q
     -
   * - level refresh q
     - any, q = 0
     - empty
     -

A message with the refresh begin flag clears its side before its level is
applied, and one with the refresh end flag ends the refresh after its level
is applied. The messages dropped by the decoder (Section 6.3) change no
level but are still counted and still advance the sequence.

9 A/B Arbiter
=============

9.1 Sequence Rules
------------------

Each line's entries cross into ``book_clk`` through its line FIFO. The
arbiter of a segment keeps the expected sequence number E and forwards every
sequence number once, in order, to its decoder. Message i of a datagram
carries the header's number plus i, and heartbeats consume a number. A loss
is therefore found to the message. A count-0 datagram only proves its line
alive.

The arbiter decides on the heads of its two line FIFOs as listed below.

.. list-table:: Arbiter decisions
   :header-rows: 1

   * - Condition
     - Action
     - Counters
   * - a head is below E
     - the copy is dropped
     - ``DUPLICATES``
   * - a head equals E
     - the first copy to arrive is forwarded and E advances, with line A's
       copy taken when both arrive in the same cycle
     - ``FORWARDED``
   * - one head is beyond E and the other line is live with nothing beyond
       E
     - the line waits, which leaves a hole
     -
   * - both heads are beyond E
     - a gap marker goes out and E takes the lower head
     - ``GAPS``
   * - a head is beyond E and the other line is down
     - a gap marker goes out and E takes that head
     - ``GAPS``
   * - the waiting line's FIFO is full
     - a gap marker goes out and E takes the lower head
     - ``GAPS``, ``SKEW_GAPS``

A gap marker carries the last missing sequence number and goes out before
the first message after the hole. A line is down while its clock is lost,
while its domain is in reset, or after ``LINE_TIMEOUT`` book cycles without
a valid datagram, which is taken as its FIFO staying empty that long. It is
up again as soon as its FIFO is not empty. The arbiter reads the clock and
reset status of its lines from a register of its own, so it sees a line go
down or up one book cycle after the clock monitor, and the line's timeout
starts one cycle later. A lost clock is found only after 32 book cycles,
and no entry reaches the FIFO's head until a whole frame has arrived after
the line's release, so the added cycle changes no decision. The arbiter
model takes a line's death as one step and is unchanged. ``LINE_TIMEOUT`` must exceed the
largest skew plus one frame, or the backstop of 9.2 can fire on a lagging
line. After
power-up or a ``book_clk`` reset, E is taken from the first message that
either line delivers.

If one line dies mid-datagram, its receive MAC never releases the partial
frame, because a frame is released only after its check sequence is
verified. The other line then supplies that datagram with no gap.

9.2 Resequence
--------------

A backward jump of the numbering (a normalizer restart) is found on each
line separately. When a datagram's first sequence number on a line falls
below the end of that line's previous datagram (its first number plus its
count), a restart is latched for that line. E is taken from that datagram's
first number, a gap marker goes out before the next accepted message,
whether or not the line timeout has expired, and a resequence is counted
(``RESEQUENCES``) as well as a gap (``GAPS``). The restart marker carries the
new E − 1 modulo 2^64. ``LINE_TIMEOUT`` must be set above the supported
skew of 60 µs (5,625 book cycles on grade 8).

The other line is then held. Its messages are dropped and counted as
duplicates until it shows its own backward step, which ends the hold and
latches no second restart. The hold also ends one line timeout after the
restart, which clears that line's last end. A line that goes down keeps its
last end and its hold. Without the hold, a lagging line's old numbers would lie beyond
the new E and be taken as a hole.

A jump that neither line shows inside its own stream is caught by a
backstop. When a head stays below E for longer than the line timeout while
the other line is down, held, empty or also below E, the arbiter takes a
restart from that head with the same gap marker and count.

The latch compares numbers within one line, so it is a design rule and not
a limit of the testbench. Let E be the end of the old numbering, J the
length of the jump back and k the numbers of the new numbering that a line
misses before its first datagram of it because they were lost on that
line. The line's last end is E and its first new datagram starts at
E − J + k, so it shows a step only while k < J. Losses on one line are
supported without a gap only while the other line supplies the missing
numbers within the supported skew, so k stays below the numbers sent in one
skew. A line that misses more still counts as up while it delivers a
datagram within ``LINE_TIMEOUT``, and the rule then no longer holds.

::

    step on a line            E - J + k < E            k < J
    numbers in one skew       60 us * 3.696 per us     = 221.8
    jump always latched       J > 222 at the supported skew

A shorter jump on a line with k ≥ J is not latched on that line. The other
line then latches the restart if it shows its own step, and the first line
is held until the hold ends one line timeout later. If neither line shows a
step, both heads lie beyond E, so the arbiter declares a gap and takes the
lower head, which marks every side stale as after any loss, and no
resequence is counted. The session ``short_jump_lost_start`` (a jump of 100
with line A missing the first 135 new numbers) shows the first case, with
one resequence and one gap. No session runs the second. The exact rules are
those of Section 16.

9.3 Supported Skew
------------------

The line FIFO is also the skew buffer between lines A and B. A hole that the
lagging line fills holds the leading line's later messages in its FIFO until
the lagging copy has been released, which is the skew plus the release of
that copy at line rate (up to 11.5 µs for 45 messages). The receive parser
admits a datagram only when all its entries fit, so a FIFO of 256 entries
takes at most five full datagrams (229 entries once the waiting head's
header is taken), 60.9 µs of waiting. That leaves about 50 µs of skew, below
the 60 µs supported, so the line FIFO holds 512 entries in four EBRs and
``full`` is a skew limit set below its depth.

::

    entries per full datagram     1 + 45                  = 46
    arrival of entries            46 / 12.176 us          = 3.78 per us
    limit                         272 waiting entries     = full above 271

The skew is the offset between the two copies of one datagram. With full
datagrams the waiting line reaches 272 entries 83.9 µs after the loss,
while the lagging copy's last message leaves its MAC the skew plus
11.65 µs after it. A gap therefore begins at 72.3 µs of skew, and 60 µs
holds with 12.3 µs to spare. Smaller datagrams fill the FIFO more slowly and
move the limit higher. A gap beyond the limit is counted in ``SKEW_GAPS``.
An 80 µs skew gives a counted gap when the lost datagram follows full
datagrams on the wire, and a lost 1-message datagram gives one only above
about 83 µs. Both MACs store a whole frame before releasing it, which delays
both lines equally.

10 Stale Flags and Refresh
==========================

Every side of every slot has a stale flag and a refresh state. A stale side
is published with its stale bit set until a complete refresh repairs it.
Stale changes travel in sequence with book updates, so every snapshot shows
each side at one sequence point. The events below change the flags.

.. list-table:: Stale and refresh events
   :header-rows: 1

   * - Event
     - Sides
     - Book
     - Stale
     - Refresh in progress
   * - refresh begin
     - the message's side
     - cleared
     - set, in the same step as the clear
     - started
   * - refresh end with a refresh in progress
     - the message's side
     - level applied first
     - cleared
     - ended
   * - refresh end with no refresh in progress
     - the message's side
     - level applied
     - unchanged
     - none
   * - gap marker
     - every side of the segment
     - unchanged
     - set
     - cancelled
   * - table commit of a slot
     - both sides of the slot
     - cleared
     - set
     - cancelled
   * - ``book_clk`` or ``sram_clk`` reset
     - every side of both segments
     - cleared
     - set
     - cancelled
   * - SRAM parity error
     - the side of the read or fill
     - unchanged
     - set
     - cancelled

The rule behind the table is that a refresh end clears the stale flag only
when it follows a refresh begin of the same side with no gap and no other
clear between them. A clear that a refresh begin did not cause cancels every
refresh in progress on the sides it touches. A message with both flags is a
complete refresh of one level. A second refresh begin restarts the refresh.
Setting the stale flag at the refresh begin keeps a healthy side from being
published as valid while it is only partly rebuilt. Every side is stale
after power-up and after a ``book_clk`` or ``sram_clk`` reset until its
first complete refresh.

Each event in the table also sets the dirty flag of every instrument it
touches. A gap marker sets the stale and dirty vectors of all the engine's
ladders in one cycle, and the record reader adds the stale flag when it
copies a side. A gap costs no side-record commits.

11 Conflation and Publishing
============================

Each engine commits a side record and sets the instrument's dirty flag
after every command that changes the published state of that side. A
command that leaves its side as it was can commit it again (a level refresh
to the quantity the level holds, a reduce of 0, or a refresh begin on a side
already empty and stale), and the side is then published again unchanged.
An add of 0 does not commit. A
reader in ``book_clk`` copies one dirty instrument at a time into an
asynchronous FIFO toward ``tx_clk``. It takes each side record between two
commits of that side, adds the side's stale flag and stamps the side with
the engine's applied sequence number, which is the side's sequence point
because the side has not changed since its last commit. The packetizer
builds datagrams of up to seven records, and the publish MAC adds the frame
check sequence and drives RGMII. Because conflation follows from the dirty
flags, a record always shows the latest committed state of its sides. The
order in which dirty instruments are published is free.

The publish FIFO holds 16 records. The reader takes a dirty instrument
only while the FIFO shows a free slot, and that test is a register. It is
loaded in every cycle from the write pointer that follows the cycle's
commit and from the read pointer synchronized from ``tx_clk``, so it never
shows a slot that the packetizer still holds. A slot freed by the
packetizer is seen one ``book_clk`` cycle later than the synchronizer alone
would show it, and only a take that waits for a full FIFO is delayed by
that cycle. The instrument's dirty flag stays set until its take, so a
commit made during the wait is carried by the record. The publisher's
ordering rules in "Depth-of-Book Appliance Interface Specification",
Section 7.7, hold unchanged.

Each record store registers its EBR output in flip-flops beside the EBR,
and the reader registers the OR of the four store outputs before it stores
a side, so a side is read in 17 ``book_clk`` cycles and a record in at
least 48 (since 0e9ea7e). The store register delays only the data. The
reader samples a side and tests the commits around it in the same cycles
as before, and the dirty flag is still cleared at the take, so the
ordering rules cited above are unchanged. On the ``tx_clk`` side the
synchronized write pointer is decoded in a register before the record
count is formed, so the packetizer sees a record on the fourth ``tx_clk``
edge after its commit. These three registers delay a record by four
``book_clk`` cycles and one ``tx_clk`` cycle, about 56 ns on grade 7. A
full datagram of seven records takes 11,856 ns on the wire (Section 3),
which is 988 ``book_clk`` cycles on grade 7, so the reader keeps ahead of
the port. None of this enters the latency of Section 12, which ends at the
commit.

The publish registers take a write one ``tx_clk`` cycle later than before
0e9ea7e, because the address compare and strobe are registered first. A
read strobed in the next cycle still returns the written value, and a
frame still carries the values held at its start. The routed effect of
both changes has not been measured.

After a ``book_clk`` or ``sram_clk`` reset, an empty record is written for
every side and every dirty flag is set before the reader restarts, so every
consumer sees the cleared, stale state. After a ``tx_clk`` reset every dirty
flag is set when the reset is released, because records already taken from
the dirty set were lost with the FIFO.

12 Latency
==========

12.1 Definition and Budget
--------------------------

The latency of a message runs from its last byte leaving the receive MAC to
the commit of the side record that holds its effect. The MAC releases a
frame only after its frame check sequence is verified, and then releases its
bytes at line rate. Every commit of a message is a latency sample, a
commit that leaves its side unchanged included, and a message with no
commit has none. The specification's limit is 600 ns on both grades.

The budget for the worst-case path, an SRAM read, is listed below.

.. list-table:: Latency budget
   :header-rows: 1

   * - Stage
     - Cycles
     - Grade 8 (ns)
     - Grade 7 (ns)
   * - Message parse and FIFO write
     - 2 ``rx_clk``
     - 16.0
     - 16.0
   * - Line FIFO crossing
     - 4
     - 42.7
     - 48.0
   * - Arbiter and register slice
     - 3
     - 32.0
     - 36.0
   * - Decoder
     - 7
     - 74.7
     - 84.0
   * - Arrival jitter at the engine
     - 2
     - 21.3
     - 24.0
   * - Engine service, SRAM path
     - 18
     - 192.0
     - 216.0
   * - Side-record commit
     - 4
     - 42.7
     - 48.0
   * - Total
     - 38 book
     - 421.3
     - 472.0
   * - Margin to 600 ns
     -
     - 178.7
     - 128.0

12.2 Recovery After a Hole
--------------------------

A message that waited in a line FIFO for the other line to fill a hole
cannot be applied before the message that precedes it, so it is delayed by
the skew as well. When the hole fills or is declared a gap, the waiting
messages leave the FIFO together. The line FIFO, the arbiter, the register
slice and the decoder then form one queue for the segment. The decoder
hands each command to both engines of the segment at once ("Unit Interfaces
of the Depth-of-Book Design", Section 2.3), so an item leaves the queue only
when the slower engine has finished the previous one, and a backlog delays
the messages of both sides. Messages that arrive before the backlog is gone
wait behind it.

The recovery class is defined on a budget model of that queue. Every item of
the segment stream enters the queue when its first copy leaves a MAC, and a
gap marker enters when the gap is declared. The queue serves one item, table
commits included, every 18 book cycles, the engine's service budget, in
sequence order. The rules are listed below.

.. list-table:: Latency classes
   :header-rows: 1

   * - Class
     - Messages
   * - Waited
     - an item ahead of the message in the segment stream entered the queue
       after it
   * - Recovery histogram
     - every message that waited, and every message that entered while the
       budget queue was still serving an item of the recovery histogram
   * - Main histogram
     - every other message

The maximum of the main histogram must stay below the specification's
600 ns, and a message of the main histogram above it fails the run. A book
reset empties the queue. The class depends only on the MAC times, the gap
decisions and the book clock, never on the service time of the design. A
design that drains a backlog more slowly than the budget therefore delays
messages of the main histogram, and a design that drains faster leaves
messages with their normal latency in the recovery histogram. A message of
the recovery histogram must reach its snapshot within 600 ns plus its wait
in the budget queue, from its MAC time to the time the queue starts to
serve it, so a design that stalls behind a backlog fails as well. Its
command is behind a backlog, and it may wait at the engine for a refill
within the hold bound of Section 7.5.

With a book clock of f, the budget service time is s = 18 / f. A message
takes 256 ns inside a datagram and 12,176 / 45 = 270.6 ns on average over
full datagrams at line rate. With k messages released at once, the j-th
following message arrives j * 256 ns after the release and is delayed as
derived below. The k messages are the one that ends the hole and those
that waited behind it.

::

    start of following message j      (k - 1 + j) * s               after the release
    delay of following message j      (k - 1) * s - j * (256 ns - s), while > 0
    following messages delayed        fewer than (k - 1) * s / (256 ns - s)
    backlog gone after                (k - 1) * s * 256 ns / (256 ns - s)
    with full datagrams               (k - 1) * s * 270.6 ns / (270.6 ns - s)

The figures for both grades are listed below.

.. list-table:: Backlog drain by grade
   :header-rows: 1

   * - Grade
     - Book clock
     - s
     - Spare per message in a datagram
     - Following messages delayed per waiting message
     - Drain time per waiting message, in a datagram
     - Drain time per waiting message, full datagrams
   * - 8
     - 93.75 MHz
     - 192.0 ns
     - 64.0 ns
     - 3
     - 768 ns
     - 661 ns
   * - 7
     - 83.33 MHz
     - 216.0 ns
     - 40.0 ns
     - 5.4
     - 1,382 ns
     - 1,071 ns

A skew of 3 µs with a single-line loss releases about ten messages at
once, and a skew of 60 µs about 222 with full datagrams (60 µs at 3.696
messages a microsecond). The table below gives the budget drain of both
cases, for ten messages with a datagram boundary 35 messages after the
release and for 222 with full datagrams. It also gives the count of ten
messages' followers above 600 ns when every message takes the SRAM path.

.. list-table:: Budget drain of two backlogs
   :header-rows: 1

   * - Grade
     - Ten released, backlog gone after
     - Ten released, above 600 ns on the SRAM path
     - 222 released, backlog gone after
   * - 8
     - 6.7 µs
     - 24
     - 146 µs
   * - 7
     - 9.3 µs
     - 34
     - 237 µs

Both histograms come from the testbench trace, and the checker computes the
class as given in "Top-Level Testbench and Files", Section 7. The on-chip
monitor cannot tell the classes apart, so it counts every message commit,
in 64 bins of one book cycle, and its figures include the recovery
messages.

12.3 Latency Monitor
--------------------

The book time is a free-running count of ``book_clk`` cycles, 17 bits wide
(``STAMP_W``), which each receive line samples through a gray-coded
two-flop synchronizer and converts to binary in a register of its own. A
message is stamped when its last byte leaves the MAC, with the book time
that the synchronizer held three ``rx_clk`` edges earlier, and the monitor
takes the book time of its commit minus its stamp. The conversion register
costs at most one book cycle of measured latency. It follows the release
run of 1c9dfcd, in which the unregistered conversion was seven LUTs deep in
front of the parser's entry select and set ``rx_clk`` on two of four
grade-7 seeds (122.46 and 123.49 MHz). Synthesis still built the registered
conversion as a chain, eight LUTs deep on grade 7 seed 3 of 5a7ef93
(113.95 MHz), so the conversion is made of four-input parity LUTs placed as
instances, three deep (whole nibbles and the rest of each bit's own nibble,
then the nibbles above, then the two combined).
``LATENCY_MAX`` holds at 32,767 cycles (349.5 µs on grade 8 and 393.2 µs
on grade 7), and a longer latency reads as that value.

The range must cover the longest time from stamp to commit that supported
traffic can give. The longest wait is in a line FIFO behind a hole. It
occurs when a lagging line delivers its copies up to the hole and then falls
silent with its clock running, so the waiting head is held for the skew
plus ``LINE_TIMEOUT``. Full datagrams would fill the waiting FIFO to its
skew limit after 83.9 µs (Section 9.3), so this case needs slower traffic.
When the hole is released the head is served first. The messages behind it
arrived at least 256 ns apart and are served within 18 cycles each, or at
the pace of the refills when they are removals of cached levels (14.1 to
16.4 cycles a removal in the engine unit testbench, Section 7.5), so they
wait less. The sum for both grades is listed below.

.. list-table:: Longest latency with ``LINE_TIMEOUT`` at its reset value
   :header-rows: 1

   * - Term
     - Grade 8 (cycles)
     - Grade 7 (cycles)
   * - Supported skew of 60 µs
     - 5,625
     - 5,000
   * - ``LINE_TIMEOUT``
     - 10,000
     - 10,000
   * - Latency budget (Section 12.1)
     - 38
     - 38
   * - Recenter hold, the specification's 5 µs
     - 469
     - 417
   * - Total
     - 16,132
     - 15,455

The total needs 15 bits, and 32,767 leaves room for a ``LINE_TIMEOUT`` of
up to 26,600 cycles. The slowest hold and service recorded, 51 cycles a
message in ``sparse_three_ladders`` on grade 7 (a listed miss, in the
release run of 13febd1), drains a FIFO of 512 entries in 26,112 cycles,
also inside the range. Two cases have no bound in the design: a larger
``LINE_TIMEOUT``, and a line that lags beyond the supported skew while the
waiting line's traffic is too slow to fill its FIFO. A command that waits
after the FIFO is not aged, so an ``sram_clk`` reset held for 131,072 book
cycles or more can make ``LATENCY_MAX`` read low (design review row C11).

A wait of any length must still read as the limit, so the stamp is two bits
wider than the range and the line FIFO keeps every stamp from wrapping.
Every 32,768 cycles (``STAMP_AGED``) the FIFO's read side notes how many
entries it holds, and those still held at the next such tick are marked
older. An older entry was written more than 32,768 cycles before, so while
it is at the head its stamp is held at exactly that age. Any other entry is
less than 65,536 cycles old plus the pointer crossing of a few cycles, so
its stamp is exact. Every stamp thus leaves the FIFO less than about 65,550
cycles old, and the monitor's reading is right while the command commits
within the 65,520 cycles left of the 17-bit range. No hold behind the FIFO
comes near that, but no bound on it was derived.

A message entry has no spare bit, so it keeps only the low nine bits of its
stamp (``STAMP_LOW_W``), and the header entry carries the full stamp in its
unused bits. The FIFO's read side rebuilds the head's stamp from the entry
taken before it. The MAC releases a datagram's bytes at line rate, so
consecutive entries of one datagram are stamped 32 ``rx_clk`` cycles apart
(24 book cycles on grade 8), and a low part below the previous one means a
carry. A flush always leaves a header first. The stamp therefore adds no
EBR, and the plan of Section 2 stays at 168 EBRs with 24 instruments and
184 with 26.

The packed design at commit 02cea14 is compared below with e061d02, the
commit before the wider stamp, both from ``make synth`` and ``make pack``
on grade 8 with 24 instruments. The difference also holds the status-4
path of the register bus, about 40 LUTs. Synthesized alone, a line FIFO
grows by 83 LUTs, 18 carry cells and 37 flip-flops, and the monitor by 95
LUTs and 71 carry cells.

.. list-table:: Packed resources before and after the wider stamp
   :header-rows: 1

   * - Resource
     - e061d02
     - 02cea14
   * - Comb cells
     - 60,096
     - 61,086
   * - Flip-flops
     - 34,042
     - 34,525
   * - EBRs
     - 163
     - 163

13 SRAM Budget
==============

The SRAM is a 512K x 36 pipelined, no-turnaround (ZBT-type) synchronous
SRAM at 3.3 V with two cycles of read latency, clocked at 125 MHz. The
controller issues at most one access per ``sram_clk`` cycle. Between a read
and a following write, and between a write and a following read, it issues
one deselect cycle (no access, CE# high) on the address and control pins,
so that a DQ cycle with no driver separates the drive of the SRAM and the
drive of the FPGA. Accesses in the same direction follow each other with no
idle cycle. The controller grants command reads first, then posted writes,
then refill reads and then fills. A queue whose head is a command read, or
a refill read with a command read behind it, counts as a command read.
Within each class the engines take turns in an order that advances every
cycle. A fill that 32 writes of its engine have passed holds every write
and refill read until it is issued. The datasheet figures used for the
interface budget are listed below. They are assumed values for a 200 MHz
speed bin and must be replaced by those of the fitted part.

.. list-table:: SRAM timing, assumed
   :header-rows: 1

   * - Parameter
     - Value
   * - Clock to output valid
     - 3.1 ns, assumed
   * - Output hold from clock
     - 1.0 ns, assumed
   * - Clock to output low-Z and high-Z
     - 1.0 ns and 3.0 ns, assumed
   * - Address, control and data setup
     - 1.4 ns, assumed
   * - Address, control and data hold
     - 0.4 ns, assumed
   * - Output enable to output valid
     - 3.1 ns, assumed
   * - Output disable to high-Z
     - 3.0 ns, assumed

In an 8 ns cycle the device needs a 1.8 ns window of stable inputs, which
leaves 6.2 ns for the skew of the FPGA's output registers, the forwarded
clock and the board. Read data is valid at the device from 3.1 ns to 9.0 ns
after its clock, a window of 5.9 ns, and the phase of the capture clock is
placed inside it after the I/O delays of the routed design and the board are
added. The capture clock lags ``sram_clk`` by 45 degrees on both grades.
Every margin of the interface, the turnaround in both directions included,
is derived in "SRAM Interface Timing Budget", Sections 4 to 7.

The message load is derived from the worst case, all traffic of both
segments on two sides at the rate inside a datagram. Each message causes at
most one read and one write. The load is therefore at most 7.8 million reads
and 7.8 million writes a second, 15.6 million accesses of 125 million, or
12.5 %. Refill reads are not included. Even if every message also started a
refill read from the SRAM, the load would be 18.75 %.

A deselect costs one cycle at each change of direction. Every change has a
write on one side of it, so there are at most two deselects per write,
15.6 million cycles a second or another 12.5 % of the bandwidth, whatever
the reads are. The message load with its deselects is therefore at most
25 %, and 31.25 % if every message also started a refill read. The budget
is listed below.

.. list-table:: SRAM cycles under the full message load
   :header-rows: 1

   * - Use
     - Million cycles a second
     - Share
   * - message reads and writes
     - 15.6
     - 12.5 %
   * - deselects, at most two per write
     - 15.6
     - 12.5 %
   * - refill reads, at most one per message
     - 7.8
     - 6.25 %
   * - left for the recenter loader
     - 85.9
     - 68.75 %

The recenter loader takes the rest at the lowest priority, at least 85.9
million accesses a second under the full message load with refills, enough
for a whole window of 512 occupied levels in 6.0 µs. The loader's own fill
list is slower than that (Section 7.2). A slow load delays only the on-chip
hits of its own ladder. The address space holds 524,288 words, of which
425,984 are used with 26 instruments per segment and 393,216 with 24.

The deselect does not lengthen a message read that meets no other traffic,
because its engine's own write of the previous command is presented at least
three book cycles earlier. Contention can delay the read by the accesses
ahead of it and the deselects among them. "SRAM Interface Timing Budget",
Section 10, derives the round trip over every phase of the two clocks and
the room that the 18-cycle service leaves, 4 ``sram_clk`` cycles on both
grades. On grade 8 that room needs the two crossings of the round trip to
add up to less than one book period, routed delay and setup included. The
largest contention found there is 4 cycles, by a search of random mixes
that follow the engines' rules, which is not a proof.

14 Resets
=========

Each domain has its own reset, asserted asynchronously and released
synchronously in the domain. Its sources and synchronizers are given in
"Clock and Reset Plan", Section 2.

No port accepts a transfer while the logic behind it is in reset, and a FIFO
whose one side is in reset is flushed on both sides before it is used again.
A reset of one domain alone has the effect listed below.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Domain
     - Effect
   * - ``rx_clk[n]``
     - Line n is down and its FIFO is flushed. The other line of the segment
       continues with no gap.
   * - ``book_clk``
     - Every ladder is cleared and every side is stale until refreshed. An
       empty record is written for every side and every dirty flag is set
       before the reader restarts. The arbiters take the expected number
       from the next message.
   * - ``sram_clk``
     - Pending SRAM requests are lost, so the SRAM copy is no longer
       trusted. Every ladder of both segments is cleared and every side is
       stale until refreshed. An empty record is written for every side and
       every dirty flag is set before the reader restarts.
   * - ``tx_clk``
     - The publish MAC restarts at a frame boundary. The records in the FIFO
       are lost, so every dirty flag is set when the reset is released and
       every instrument is published again.
   * - ``usb_clk``
     - The bridge restarts. Register contents in other domains are kept.

A clear that a refresh begin did not cause cancels every refresh in
progress (Section 10), so a refresh end that arrives after a reset leaves
its side stale.

The register bus uses a four-phase request and acknowledge that returns to
zero. The bridge sees a synchronized status of each domain, up when out of
reset with its clock running. An access to a domain that is in reset or
whose clock has stopped completes with status 1 in 27 ``usb_clk`` cycles
("Depth-of-Book Appliance Interface Specification", Section 4). An access
with no
acknowledge within 1,024 ``usb_clk`` cycles (17 µs) completes with status
2. A clock that stops while the acknowledge of the previous access is still
high leaves that handshake open, so accesses to its domain complete with
status 2 until the clock monitor shows the domain down. A dead clock never stalls the bus. The bridge resets itself through
bit 3 of ``SOFT_RESET``, which holds its domain in reset for 16 cycles and
then clears itself. What the host and the ports see is given in
"Depth-of-Book Appliance Interface Specification", Section 6.

15 Verification
===============

A seeded generator writes session files in the form given in "Top-Level
Testbench and Files". The sessions include recentering price walks,
limit-band hits, one-sided floods, line loss, gaps, refreshes, table
reloads, resets of each domain and drifting clocks. A bit-exact reference
model computes every side's book after every sequence number, and the
checker compares every published snapshot record with the model's book at
the record's sequence points. The self-checking top-level testbench drives
the device pins, with an SRAM model on the SRAM pins and a bridge model for
configuration.

The sessions are listed with their seeds and cases in
``tests/cases/sessions.txt``, and those marked long run outside CI. Each
counterexample of the Murphi models is also kept as a directed session
(``engine_fill_race_*`` for fills, ``engine_refill_race_*`` for refills and
``engine_land_race_1`` for the refills of two ladders).

The testbench, the generator and the checker take the instrument count
from one option (``tb/run_session.py --slots``, 26 by default). With 26
instruments the short sessions also drive slots 24 and 25, the remainder
window group of every engine, as listed below. With ``--slots 24`` the
generator writes the same sessions as the 24-instrument build always had.

.. list-table:: Traffic on slots 24 and 25
   :header-rows: 1

   * - Session
     - Slot 24
     - Slot 25
   * - ``mixed_short``
     - mixed traffic on both segments
     - mixed traffic on both segments
   * - ``price_walk``
     - segment 0, walk from tick 900 up to 2,000 and 110 ticks back
     - segment 1, walk from tick 3,300 down to 2,100 and 120 ticks back
   * - ``limit_band``
     - segment 0, both ends of the band
     - segment 1, both ends of the band, the ask at tick 4,095 being the
       highest SRAM address in use
   * - ``flood_sram_path``
     - segment 1, mixed background traffic
     - segment 0, the one-sided flood of the SRAM path, and the background
       traffic of segment 1

CI runs the short sessions, which include stalls, errors, resets and
drifting clocks. Every session fails when an engine takes more than 18 book
cycles for a command, its hold included, or, for a command of the recovery
histogram, holds it beyond the bound of Section 7.5 or serves it in more
than 18 cycles, when a main-histogram message
exceeds 600 ns, when a recovery message exceeds 600 ns beyond its wait in
the budget queue (Section 12.2), when a recenter holds its own ladder for
more than 5 µs or holds another ladder, and when a line FIFO reaches its
skew limit without a skew gap. The line-rate sessions also run with the
grade-7 clocks under the same name with ``_g7`` appended, outside CI
because the grade-7 testbench is a second build. The full line-rate runs
of 4 ms on both segments (``make sim-long``) give the rates, the longest
service, the recenter holds, the line FIFO levels and both latency
histograms on both grades. A short four-state run
in Icarus shows that no control output is unknown after reset.

Place and route must meet every clock for setup and hold. nextpnr-ecp5
0.11.1 prints hold paths only when one fails, so the routed report of
``make pnr`` counts hold violations only after it has found the routed
timing report, and a missing report fails. ``make hold-check`` shows that
the check fires on two flops of ``tests/cases/hold`` whose launch clock
passes eight fabric LUTs. nextpnr enters the delay between two clocks that
share a driver with the sign of a launch delay. It therefore reports that
case as a hold violation, and it reports none when the capture clock is the
delayed one, although only a late capture is a hold hazard. Every clock of
the design is driven straight from a PLL output or a clock pin, so nextpnr
relates none of them to another, and every crossing between them is
asynchronous (Section 4). Hold within one clock was not seen to fire,
because no such case was built.

16 Model Checking
=================

The ordering rules of the engine and the arbiter are model-checked in
Murphi before their RTL is written. One model covers one engine's ladder
with its window, best-level cache, refill, loader, SRAM queues and clock
crossings, with two ticks that alias in one slot. It includes the refill's
landing register and the search beyond the landing target of Section 7.4.
A second engine model covers two ladders with refills in flight at once,
the landing target of one ladder and the search of the other, and the
reactions of commands on each. The third covers the A/B arbiter with two
lines, loss, line death, skew and a backward jump. The rules that the
models fixed, and what each model leaves out, are listed in "Model Checking
of the Engine and Arbiter Protocols". Sections 7.2, 7.3, 7.4 and 9.2 depend
on them. The models run under ``make model``, outside CI.

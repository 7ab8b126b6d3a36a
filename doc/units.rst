===========================================
Unit Interfaces of the Depth-of-Book Design
===========================================

1 Hierarchy
===========

The top level ``lob_top`` instantiates the units below. Instance names are
fixed because the testbench probes them.

.. list-table:: Units and instances
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Files
   * - ``u_clocks``
     - ``clocks_resets``
     - all
     - ``rtl/top/``
   * - ``u_rx[0..3]``
     - ``rx_line`` (RGMII receive, MAC, UDP filter, parser)
     - ``rx_clk[n]``
     - ``rtl/rx/``
   * - ``u_fifo[0..3]``
     - ``line_fifo``
     - ``rx_clk[n]`` to ``book_clk``
     - ``rtl/rx/``
   * - ``u_arb[0..1]``
     - ``ab_arbiter``
     - ``book_clk``
     - ``rtl/arb/``
   * - ``u_slice`` in ``g_arb[0..1]``
     - ``skid_buffer`` (register slice of the segment stream)
     - ``book_clk``
     - ``rtl/top/``
   * - ``u_dec[0..1]``
     - ``decoder``
     - ``book_clk``
     - ``rtl/dec/``
   * - ``u_eng[0..3]``
     - ``ladder_engine`` (index = segment * 2 + side)
     - ``book_clk``
     - ``rtl/eng/``
   * - ``u_sram``
     - ``sram_ctrl``
     - ``book_clk`` to ``sram_clk``
     - ``rtl/sram/``
   * - ``u_pub``
     - ``publisher`` (record stores, reader, packetizer, MAC, RGMII transmit)
     - ``book_clk`` to ``tx_clk``
     - ``rtl/pub/``
   * - ``u_bridge``
     - ``usb_bridge`` (FIFO protocol and register bus master)
     - ``usb_clk``
     - ``rtl/bus/``
   * - ``u_mon``
     - ``latency_monitor``
     - ``book_clk``
     - ``rtl/bus/``

Line n belongs to segment n / 2, line A is the even line and line B the odd
one. Engine e serves segment e / 2 and side e % 2 (0 bid, 1 ask). The
instrument count per segment is the parameter ``SLOTS`` of every module
that holds per-slot state. It is 26 in the product build and 24 in the
24-instrument build. Widths and records are in
``rtl/lob_pkg.sv``.

2 Streams
=========

Every stream inside ``book_clk`` is valid and ready. A transfer happens in
a cycle where both are high, and ``valid`` with its data holds until it does.

2.1 Line FIFO entry
-------------------

The receive parser writes one 144-bit entry for each datagram header and one
for each message. A datagram with a bad frame check sequence, a failed
filter, a wrong version or segment, or a length that does not match its
count writes nothing. A datagram with count 0 writes its header entry, which
proves the line alive. The write is registered. A message entry is written
in the cycle in which its last byte leaves the MAC, and a header entry in
the cycle after its last byte.

.. list-table:: Header entry (``line_header_t``)
   :header-rows: 1

   * - Bits
     - Field
   * - 143
     - ``header`` = 1
   * - 142:79
     - ``seq``, sequence number of the first message
   * - 78:73
     - ``count``, 0 to 45
   * - 72:56
     - ``stamp``, the binary book-clock time seen in ``rx_clk`` in the
       cycle before the entry is written
   * - 55:0
     - zero

.. list-table:: Message entry (``line_message_t``)
   :header-rows: 1

   * - Bits
     - Field
   * - 143
     - ``header`` = 0
   * - 142:140
     - ``mtype``: 1 add, 2 reduce, 3 level refresh, 4 heartbeat, 0 any
       other type byte or a side byte above 1
   * - 139
     - ``side``
   * - 138:137
     - ``flags``: bit 0 refresh begin, bit 1 refresh end
   * - 136:105
     - ``instrument``
   * - 104:41
     - ``price``, two's complement
   * - 40:9
     - ``qty``
   * - 8:0
     - ``stamp``, the low nine bits of the book-clock time seen in
       ``rx_clk`` in the cycle before the entry is written

The line FIFO holds 512 entries of 144 bits in four EBRs and takes one
entry a cycle on either side. On the write side ``wr_up`` is high once both
sides are out of reset. ``free`` is registered and counts the room left
after every entry accepted up to the previous cycle, against a read count
that lags the read side by a few cycles, so it can understate the room but
never overstate it. An entry is accepted in a cycle where ``wr_valid`` and
``wr_up`` are high and ``free`` is not zero, and any other offer is ignored.
The parser admits a datagram only when ``free`` covers its header and all
its messages, so no admitted entry is refused. The read side is show-ahead
(``rd_valid``, ``rd_entry``, ``rd_ready``) and gives ``full`` and
``level`` in ``book_clk``. Beside the entry, ``rd_stamp[16:0]`` gives a
message's full stamp, rebuilt from the entries before it and kept from
wrapping against the book time on ``rd_time`` ("Depth-of-Book Appliance
Specification", Section 12.3). ``full`` is asserted while the level is above
271, which full datagrams reach at 72.3 µs of skew between the two copies
of a lost datagram.
A reset of either side flushes both sides,
``rd_valid`` stays low until both sides are out of reset, and the FIFO
reports full to the writer meanwhile.

2.2 Segment stream
------------------

The arbiter sends ``seg_msg_t`` to its decoder, one item per sequence
number in order, with every message copied from the winning line. A gap
marker (``gap`` = 1) goes before the first message after a hole that is
declared a gap, and carries in ``seq`` the last missing sequence number.

The stream passes a register slice on its way to the decoder, which adds
one cycle. The slice holds the item at its output in flip-flops and has a
spare register for one item that arrives while the output stalls, so the
``ready`` that the arbiter sees is a flip-flop and never follows the
decoder's stall in the same cycle. Items leave the slice in the order they
entered, none is lost or repeated, and a reset of ``book_clk`` empties it
and holds ``ready`` low while it is asserted.

2.3 Engine command
------------------

The decoder sends one ``eng_cmd_t`` per segment item to both engines of its
segment at once, and the transfer needs both ``ready`` inputs. An engine
acts on ``OP_ADD``, ``OP_REDUCE``, ``OP_SET`` and the refresh flags only
when ``side`` equals its own side. ``OP_GAP`` and ``OP_CLEAR`` act on both.

.. list-table:: Decoder results
   :header-rows: 1

   * - Segment item
     - Command
   * - gap marker
     - ``OP_GAP``, ``seq`` of the marker
   * - add, reduce, level refresh with a valid price
     - ``OP_ADD``, ``OP_REDUCE``, ``OP_SET`` with ``slot`` and ``tick``
   * - add, reduce, level refresh of a known instrument with an off-band or
       off-tick price
     - ``OP_NONE`` with ``slot_valid`` = 1 and the refresh flags kept
   * - unknown instrument, heartbeat, invalid type
     - ``OP_NONE`` with ``slot_valid`` = 0
   * - table commit of slot k (host write, taken between two items)
     - ``OP_CLEAR`` with ``slot`` = k and ``seq_valid`` = 0

Every command with ``seq_valid`` = 1 advances the engine's applied
sequence number, in order.

2.4 SRAM requests
-----------------

The SRAM controller has two request ports and two response ports for each
engine, all in ``book_clk``. The controller forms the word address
``{segment, side, slot, tick}`` from the engine index and the 17-bit
``{slot, tick}`` of the request.

.. list-table:: SRAM ports per engine
   :header-rows: 1

   * - Port
     - Signals
     - Rule
   * - message request
     - ``m_valid``, ``m_ready``, ``m_write``, ``m_addr[16:0]``,
       ``m_wdata[31:0]``, ``m_tag[15:0]``
     - reads and posted writes, performed in order
   * - message response
     - ``m_rsp_valid``, ``m_rsp_data[31:0]``, ``m_rsp_tag[15:0]``,
       ``m_rsp_parity_error``
     - one for each read, in order, never stalled
   * - fill request
     - ``f_valid``, ``f_ready``, ``f_addr[16:0]``, ``f_tag[15:0]``
     - reads only, lowest priority, issued only after every message write
       that this engine's port accepted before the fill
   * - fill response
     - ``f_rsp_valid``, ``f_rsp_data[31:0]``, ``f_rsp_tag[15:0]``,
       ``f_rsp_parity_error``
     - one for each fill read, in order, never stalled

A message read returns the data of the latest write to its address that
was accepted before it. The engine loads the address of a command's read
into its request register while the command holds the port and the
register is empty, so ``m_addr``, ``m_write``, ``m_tag`` and ``m_wdata``
always come from flip-flops. Only ``m_valid`` of a command's read comes
from the engine's decision logic, in the cycle it finds that the SRAM is
needed. ``m_write`` must be low whenever ``m_valid`` is low, so the
controller counts accepted writes from ``m_write`` and ``m_ready`` alone,
and it stores the request in its queue in every cycle that ``m_ready`` is
high, leaving ``m_valid`` only the queue's write pointer. The engine holds the read in its request register only while
``m_ready`` is low, so the controller must take the request into a
register on its own side. Apart from a posted write, which may load in the
cycle that ``m_ready`` empties the request register, every request waits
for an empty register, so the refill's permission comes from registers.

The request's valid was left unregistered, because a register on either
side adds a cycle to every SRAM-path command. The fill response is
registered in the engine before it writes the fill list, because its valid
and tag come from the output of the controller's response block RAM
(4.1 ns clock to output on grade 8 and 4.85 ns on grade 7), which is placed
away from the engines.

A fill read returns the data of the latest write
accepted before it or of a later one, because fills have the lowest
priority. An ``sram_clk`` reset
gives the one-cycle pulse ``sram_lost`` in ``book_clk`` to every engine.

``m_rsp_parity_error`` and ``f_rsp_parity_error`` are high in the cycle of
their response's data when any byte of the word read from the array fails
its parity. A word answered by forwarding inside the controller carries its
own parity and never reports an error. The engine's loader never installs a
fill that reports an error. It gives a one-cycle event with the ladder
number a cycle after the response, and the engine sets that ladder's
parity flag, which marks the side stale once no command holds the ladder,
as for a refill read.

On the pins the controller issues one deselect cycle between a read and a
following write and between a write and a following read (the interface
specification, Section 5.4). The controller grants a command's read first,
then posted writes, refill reads and fills, on a turn between the engines
that advances every cycle. It tells a refill read from a command's read by
``m_tag[15]``, which the engine sets on every refill read, and a refill read
queued ahead of a command's read is granted with it. The deselects take at most
12.5 % of the SRAM cycles under the full message load, and they do not
lengthen a message read that meets no other traffic (specification
Section 13).

2.5 Engine to publisher
-----------------------

.. list-table:: Engine outputs to the publisher
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``commit_valid``, ``commit_slot``, ``commit_record``
     - the side record of one slot, latched in one cycle
   * - ``applied_seq[63:0]``
     - last applied sequence number; it changes only in the cycle of a
       commit or at the end of a command that changes no record
   * - ``stale[SLOTS-1:0]``
     - stale flag of each slot
   * - ``dirty_set[SLOTS-1:0]``
     - one-cycle pulse per slot whose published state changed
   * - ``clear_all``
     - one-cycle pulse after every ladder was cleared by a reset

The publisher writes each commit into the engine's record store in four
cycles and never lets its reader take a slot whose commit is still being
written. After ``clear_all`` or its own reset it writes an empty record for
every slot and sets every dirty flag before the reader restarts.

2.5.1 Engine size and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine runs on ``book_clk`` at 93.75 MHz on grade 8 and must reach
125 MHz alone, a third above that, on at least three placer seeds. The
figures below were made by ``make ooc UNIT=ladder_engine FREQ=125 SEEDS="1 2
3"`` on grade 8 with 24 slots, on the source of 98653ff, which takes the
message port's address and the refill's port permission from registers.
The cell counts are from the Yosys ``stat`` report and the nextpnr packing
summary, and they are the same for every seed.

.. list-table:: Engine out of context, grade 8
   :header-rows: 1

   * - Figure
     - Value
   * - LUT4 (logic)
     - 6,083
   * - CCU2C (carry, two LUT4 each)
     - 410
   * - TRELLIS_DPR16X4 (four RAM LUT4 and two RAMW LUT4 each)
     - 347
   * - LUT4 of every kind before packing
     - 8,985
   * - TRELLIS_COMB after packing
     - 9,195
   * - TRELLIS_FF
     - 3,631
   * - DP16KD
     - 30
   * - Fmax after routing, seeds 1, 2 and 3
     - 138.2, 133.2 and 137.8 MHz

The same command on the source of 490c2e1, whose engine RTL is that of
6f1ef6e, gave 6,059 LUT4, 405 CCU2C, 347 TRELLIS_DPR16X4, 3,631 TRELLIS_FF,
30 DP16KD and 9,161 TRELLIS_COMB after packing, and 136.43, 137.99 and
132.12 MHz after routing on seeds 1, 2 and 3.

The refill's landing register was given its own ladder at 0825a21, so that
another ladder's search overlaps the landing target's SRAM read
(specification Section 7.4). 00da104 lets the search take the next ladder
in the cycle its target moves into the landing register, and db3c8ff ends
a search beyond the landing target once the landing target fills the
cache. The same command on these sources gave the figures below, beside
those of 490c2e1.
The counts of 490c2e1 were confirmed by synthesizing its engine RTL again
with the same Yosys.

.. list-table:: Engine out of context before and after the refill change, grade 8
   :header-rows: 1

   * - Figure
     - 490c2e1
     - 0825a21
     - 00da104
     - db3c8ff
   * - LUT4 (logic)
     - 6,059
     - 6,265
     - 6,298
     - 6,303
   * - CCU2C
     - 405
     - 416
     - 405
     - 405
   * - TRELLIS_DPR16X4
     - 347
     - 349
     - 349
     - 349
   * - TRELLIS_FF
     - 3,631
     - 3,671
     - 3,671
     - 3,671
   * - TRELLIS_COMB after packing
     - 9,161
     - 9,405
     - 9,412
     - 9,417
   * - Fmax after routing, seeds 1, 2 and 3 (MHz)
     - 136.43, 137.99, 132.12
     - 129.10, 137.36, 130.53
     - 144.01, 133.82, 132.21
     - 136.09, 133.14, 140.39

Against 490c2e1 the change at db3c8ff costs 244 LUT4, 2 TRELLIS_DPR16X4
and 40 flip-flops, and 256 TRELLIS_COMB after packing. Every seed keeps
more than 125 MHz. At 0825a21 all three seeds end in the window EBR output
through the OR of the groups into ``rd_qty`` (7.75 ns on seed 1, 3.12 ns of
it routing). At 00da104 seed 1 ends there, and seeds 2 and 3 end in the
quantity compare from ``cmd_r`` through its carry chain. At db3c8ff seed 1
ends in the refill, from its ``ladder`` register into its ``state`` (7.35
ns, 5.69 ns of it routing), seed 2 in the window output and seed 3 in the
quantity add from ``cache_qty``. The two added TRELLIS_DPR16X4 hold the
third copy of the cache count, read at the landing ladder. The added logic
compares the ending command's ladder with the search ladder and the
landing ladder, keeps the ladder pool while the search is busy, and
selects the landing ladder's row, count and flags at an install. Its LUT4
were not counted block by block.

The two largest blocks belong to the best-level cache. Its RAM takes 264
of the TRELLIS_DPR16X4, because each of the twelve entries of 44 bits has a
16-word RAM for ladders 0 to 15 and a partly used one for ladders 16 to
25 (16 to 23 in the 24-instrument build).
A DPR16X4 has one read port, so the high half cannot be packed tighter
without reading a row in two cycles. The working copy holds 528
flip-flops, and their load logic takes about 1,700 LUT4 (three a bit),
because every bit is loaded from either RAM half, from either neighbour or
from the command. The summary word is kept once and its read port is
shared, with the command at READ first, then the refill and then the
loader.

The refill's permission to write its ladder and the cache row is a
register, loaded from the next busy ladder and from APPLY, because END of
a level command follows APPLY alone. Its install, give-up and short-count
results therefore start at flip-flops, and so does the one-hot ladder
select that meets them at every ladder's flags. The select is loaded from
the refill's ladder register and lags it by a cycle, which no result
reads. The level-change and window-write flags of CALC skip the quantity
compare, because a reduce never occupies an empty level. The position of
the last entry is kept one-hot beside ``work_count``, so END takes the
tail through an AND-OR.

The longest path of each seed is listed below for four sources: 54d45d6,
7fc95e8 (the changes of the previous paragraph), 7fc95e8 with the refill
changes, and 98653ff.

.. list-table:: Longest path of each seed
   :header-rows: 1

   * - Seed
     - 54d45d6 (MHz)
     - 7fc95e8 (MHz)
     - With the refill changes (MHz)
     - Longest path with the refill changes
     - 98653ff (MHz)
     - Longest path at 98653ff
   * - 1
     - 135.7, window EBR output to ``rd_qty``
     - 145.7, ``rf_free`` to the reset of ``lad_urgent``
     - 135.0
     - ``window_qty`` through the quantity compare to ``sel_fresh``
     - 138.2
     - ``lad_live`` to the cache's ``valid_vec``
   * - 2
     - 123.2, ``stage`` to the reset of ``lad_urgent``
     - 133.8, ``cache_qty`` through the quantity compare to ``sel_fresh``
     - 126.1
     - window EBR output to ``rd_qty``
     - 133.2
     - ``group_onehot`` through the summary bit to ``lookup_miss``
   * - 3
     - 137.5, ``level_op`` to the reset of ``lad_urgent``
     - 130.0, window EBR output to ``rd_qty``
     - 135.0
     - the refill's ``last_tick`` through the summary bit of its group to
       ``own_done``
     - 137.8
     - ``sum_row`` through the summary bit to ``lookup_miss``

The compare path is the read-modify-write of the quantity. The three
compares of CALC run side by side, and the chosen result selects the
working copy's loads in the same cycle (7.4 ns, 4.9 ns of it in routing).
The window path is the EBR's clock to output (4.26 ns) and the two-level
OR of the six groups (7.9 ns). A register behind each group would shorten
it, but it adds a cycle to every window read. The refill path selects the
summary bit of the last entry's group in MASK, a 64-to-1 choice (7.4 ns,
5.8 ns in routing), and was there before the landing register. nextpnr
names only the longest path of the clock, so the paths behind these are
not known.

The loader keeps the fetch test of bit 0 in its own flag, loaded with the
word and with every shift, so the shift enable of the scan registers
takes four LUT levels in place of seven. The refill takes its SRAM response a cycle
after it arrives, because the generation compare is registered. The state
registers of the loader and the refill are one-hot. The extra cycle lies on the background refill
path and not in the 18-cycle service of a command.

The refill's landing register and its search ahead (specification
Section 7.4) add 37 flip-flops and 126 LUT4. The refill's SRAM request is
taken from flip-flops, so the window tag compare no longer reaches the
message port's request register, and a grant moves a target to the landing
register a cycle after it. The search result that names the target drives the next group
read and the target's window read in the cycle it comes out of the search
pipeline. A refill read can now take the message port while a command is
in CALC or APPLY, because the command's own read is issued by then and its
write waits in its own register. The command's cycle timing is unchanged.

The tick compares of COMPARE read ``compare_tick`` and ``compare_set``, a
copy of the command's tick and of whether it is a level refresh, in place
of ``cmd_r``. ``cmd_r`` feeds the message port, the bitmap and window
writes, the base arithmetic and the working copy, and it is placed in the
middle of the engine. In the whole design on grade 7 it lay 50 columns
from the compares, and engine 0's path from ``cmd_r`` through
``compare_hit`` into ``lookup_miss`` was the longest ``book_clk`` path on
every seed (Section 2.5.2). Every input of ``lookup_miss`` is a flip-flop
loaded in the accept cycle or in READ. A compare one cycle earlier would
have to take the cache row straight from its RAM, addressed by ``cmd_r``.

The copy is loaded whenever ``cmd_ready`` is asserted, which happens only
in IDLE and END, and it therefore equals ``cmd_r`` from READ to APPLY.
Because its enable differs from that of ``cmd_r``, synthesis cannot merge
the two. ``flow/synth.tcl`` stops before writing the netlist when the copy
is missing from an engine or is an alias of ``cmd_r``. The command's cycle
timing is unchanged.

The copy was added at bbab2cc. The engine alone with 26 slots was run with
``make ooc UNIT=ladder_engine FREQ=111 GRADE=7 SEEDS="1 2 3"`` and
``make ooc UNIT=ladder_engine FREQ=125 SEEDS="1 2 3"`` on the sources of
9e5f937 and bbab2cc, with the results below.

.. list-table:: Engine out of context with 26 slots, before and after the compare copy
   :header-rows: 1

   * - Figure
     - 9e5f937
     - bbab2cc
   * - LUT4 (logic)
     - 6,386
     - 6,409
   * - CCU2C
     - 405
     - 410
   * - TRELLIS_DPR16X4
     - 349
     - 349
   * - TRELLIS_FF
     - 3,786
     - 3,799
   * - DP16KD
     - 34
     - 34
   * - TRELLIS_COMB after packing
     - 9,500
     - 9,533
   * - Fmax on grade 7, seeds 1, 2 and 3 (MHz)
     - 110.06, 118.05, 117.48
     - 116.92, 107.54, 117.08
   * - Fmax on grade 8, seeds 1, 2 and 3 (MHz)
     - 128.52, 132.33, 129.12
     - 133.69, 132.93, 139.90

The compare path is not the longest path of any of these runs, because the
engine alone is compact. The copy costs 13 flip-flops and 33
TRELLIS_COMB. On grade 7 one seed of three stays below 111 MHz both
before and after, seed 1 at 9e5f937 and seed 2 at bbab2cc, and both end in
the window EBR output through the OR of the groups into ``rd_qty`` (9.09
and 9.30 ns, 5.46 ns of it in the EBR and the LUTs). After the change the
longest grade-7 paths of seeds 1 and 3 are the window's ``rd_tag`` into
the enable of the refill's ``land_qty`` (8.55 ns) and the window output
into ``rd_tag``, and every grade-8 seed ends in the window output into
``rd_qty``.

Out of context the copy cannot show its effect, because the engine alone
is compact. ``make pnr GRADE=7 SEED=1`` with 26 slots on the netlist of
3a8e67b was stopped after 1,188 s of routing, with 81,558 arcs left, to
free the machine for the release run, so it gave no routed timing; the
release gives the whole design's figures. Its placement put engine 0's copy in columns
46 to 49, between the decoder and the compares in columns 6 to 27, while
the cells of ``cmd_r`` spanned columns 25 to 72. In engines 1 to 3 the
copy lay within 13 columns of its compares.

2.5.2 Publisher timing
~~~~~~~~~~~~~~~~~~~~~~

The publisher runs on ``book_clk`` and ``tx_clk`` and must reach a third
above 93.75 and 125 MHz alone, which is 125 and 166 MHz. Its late
decisions start at flip-flops. Each bit of the packetizer's ``mac_byte``
is one LUT of ``in_head``, ``in_record``, ``header_word`` and
``word_shift``, with ``hold`` on the flip-flop's reset, and the shift
register takes a whole record word in the cycle before the word's first
byte. The publish FIFO's space test is the register ``write_room``, the
synchronized write pointer is decoded into ``write_level`` before the
counts, and ``read_ready`` is kept beside ``read_count`` to start a frame.
Each record store registers its EBR output beside the EBR, and the reader
registers the OR of the four store outputs in ``merged``. The LUT levels of the paths that closed grade 7 with the least
margin, counted on the synthesized netlist with a carry cell as one level,
are listed below.

.. list-table:: LUT levels of the publisher's late paths
   :header-rows: 1

   * - Path
     - e061d02
     - 5d17a15
   * - packetizer state or byte registers to ``mac_byte``
     - 2
     - 1
   * - ``read_gray_sync`` to the reader's ``dirty`` flags
     - 7
     - 7 to ``write_room``, then 4
   * - ``read_gray_sync`` to the enable of ``pick_slot``
     - 7
     - 7 to ``write_room``, then 3
   * - ``write_gray_sync`` to ``read_count``
     - 7
     - 4 from ``write_level``
   * - ``read_count`` to the enable of the packetizer's ``position``
     - 4
     - 2 from ``read_ready``

``make ooc UNIT=publisher`` stops in packing, because nextpnr refuses the
ODDRX1F cells of ``rgmii_tx`` out of context. The publisher was therefore
timed with the behavioural DDR registers of ``rgmii_tx`` in the fabric. It
was synthesized as ``flow/ooc.sh`` does it, with ``read_slang -D
LOB_BEHAVIOURAL`` and ``synth_ecp5 -nowidelut``, and placed and routed with
``nextpnr-ecp5 --out-of-context --freq 166 --placer static``, which
constrains both clocks to 166 MHz. The results on three seeds of each grade
are listed below.

.. list-table:: Publisher out of context, Fmax in MHz
   :header-rows: 1

   * - Grade
     - Seed
     - ``tx_clk`` at e061d02
     - ``tx_clk`` at 5d17a15
     - ``book_clk`` at e061d02
     - ``book_clk`` at 5d17a15
   * - 8
     - 1
     - 166.58
     - 190.88
     - 150.51
     - 156.74
   * - 8
     - 2
     - 182.98
     - 193.95
     - 139.08
     - 165.70
   * - 8
     - 3
     - 176.62
     - 191.50
     - 142.67
     - 164.12
   * - 7
     - 1
     - 144.65
     - 165.86
     - 122.84
     - 141.94
   * - 7
     - 2
     - 163.61
     - 160.44
     - 114.88
     - 138.01
   * - 7
     - 3
     - 152.58
     - 166.67
     - 118.98
     - 139.30

Synthesis gives 3,739 LUT4, 169 CCU2C, 3,464 TRELLIS_FF and 18 DP16KD at
5d17a15 (3,731, 169, 3,299 and 18 at e061d02), and packing 4,175
TRELLIS_COMB (4,167). At 5d17a15 every seed's longest ``tx_clk`` path is
the FIFO EBR's clock-to-output into ``record_word``, 5.05 ns on grade 7 and
4.26 ns on grade 8 with no logic, and every longest ``book_clk`` path but
one is a record store's EBR output through the OR into ``merged``. Grade 7
therefore stays below 166 MHz on ``tx_clk`` on seeds 1 and 2. The EBR's
output register would remove the clock-to-output, but Yosys does not infer
it.

The whole design was placed and routed on grade 7 with ``make pnr GRADE=7
SEED=n`` at 27aa63b, whose RTL is that of 5d17a15. The results are listed
below beside those of the same seeds in the release of 13febd1, and every
run met every clock with no hold violation.

.. list-table:: Whole design on grade 7, Fmax in MHz
   :header-rows: 1

   * - Seed
     - ``tx_clk`` at 13febd1
     - ``tx_clk`` at 5d17a15
     - ``book_clk`` at 13febd1
     - ``book_clk`` at 5d17a15
   * - 1
     - 153.94
     - 161.68
     - 88.63
     - 83.63
   * - 2
     - 126.65
     - 153.96
     - 86.39
     - 83.78
   * - 3
     - 146.26
     - 158.10
     - 85.35
     - 85.19
   * - 4
     - 135.06
     - 150.35
     - 88.79
     - 84.85

No publisher path is the longest ``book_clk`` path on these seeds. On all
four it is engine 0's command register ``cmd_r`` through ``compare_hit``
into ``lookup_miss``, 11.73 to 11.96 ns with 9.6 to 9.8 ns of routing,
which leaves ``book_clk`` 0.4 to 2.2 % above 83.33 MHz. In the release
nextpnr reported a longer publisher or arbiter path on each seed, so the
engine path was then at most 11.26 to 11.72 ns. The cells of ``cmd_r``
span the same area in both placements (columns 21 to 78 and rows 50 to 88
on seed 1 of the release), and the publisher changes add no connection to
the engine, so the longer engine path comes from the placement as a whole
and was not traced further. The longest ``tx_clk`` paths are the packetizer's
``record_total`` into ``udp_length``, ``record_byte`` into ``word_load``,
``position`` into ``header_word`` and ``word_load`` into the reset of
``word_shift``, 6.19 to 6.65 ns, so ``tx_clk`` keeps at least 20 % above
125 MHz. ``make crossings`` on the four logs finds every crossing within
its bound.

Grade 8 was placed and routed in the same way on seeds 1 and 3 only, and
both runs met every clock with no hold violation. The results are listed
below beside those of the release.

.. list-table:: Whole design on grade 8, Fmax in MHz
   :header-rows: 1

   * - Seed
     - ``tx_clk`` at 13febd1
     - ``tx_clk`` at 5d17a15
     - ``book_clk`` at 13febd1
     - ``book_clk`` at 5d17a15
   * - 1
     - 171.20
     - 191.68
     - 105.79
     - 103.43
   * - 3
     - 157.18
     - 168.21
     - 100.53
     - 104.32

On both seeds the longest ``book_clk`` path is engine 0's ``applied`` into
``cmd_ready``, as on seed 1 of the release, and the longest ``tx_clk``
path is the packetizer's ``position`` into ``header_word``.

The routed release of b9c285b on grade 7 with 26 instruments missed
``tx_clk`` or ``book_clk`` on three publisher paths, which were changed at
0e9ea7e and bfacad7 as listed below. The paths are those that nextpnr lists as
critical for each clock in the logs of seeds 1 to 3, summarized with
``python3 flow/report.py pnr``. None of the changes was placed and routed,
so their routed effect has not been measured.

.. list-table:: Publisher misses of the b9c285b release on grade 7
   :header-rows: 1

   * - Clock, seed, Fmax
     - Path in the release
     - Change
   * - ``tx_clk``, 1, 117.83 MHz
     - ``word_load`` at (42,21) into the synchronous reset of
       ``word_shift`` at (115,84), 6.67 ns of routing
     - a rotating shift, so the load is a select and not a reset, with the
       load decided a cycle ahead in ``load_next``
   * - ``tx_clk``, 2, 121.67 MHz
     - the bridge's held ``reg_addr`` through six LUT levels of the decode
       into the enable of ``dst_mac``, 8.22 ns
     - the address compare and strobe registered in ``write_select``, with
       the data in ``write_data``
   * - ``book_clk``, 3, 82.12 MHz
     - a record store's EBR output (5.05 ns clock to output) at (120,22)
       into ``merged`` at (48,69), 6.80 ns of routing
     - ``read_data`` registered in each store beside its EBR, and one more
       ``S_LOAD`` cycle in the reader

At 0e9ea7e ``word_shift`` also had four copies of the load, one for each
16-bit quarter and each with ``keep`` on its net. ``make synth GRADE=7`` at
0e9ea7e gave the four nets one bit and one flip-flop, because a keep on a
net does not stop opt_merge from merging the equal registers that drive it.
The copies were therefore removed at bfacad7. Since the change that adds
this sentence, each quarter again has its own copy, ``word_load_copy`` in
``g_shift``, and flow/synth.tcl sets a keep on each of the four flip-flop
cells after ``proc``, as for the book reset copies. The script stops unless
four flip-flops drive the copies before and after ``synth_ecp5``. In a
synthesis of ``pub_tx`` alone, the same selection after ``synth_ecp5``
found four flip-flops with the keep and one without it. ``make synth
GRADE=7`` gives 36,477 flip-flops, 3 more than at 010e74c.
The bytes rotated into the low end of ``word_shift`` never reach
the top byte before the next load, so ``mac_byte`` is unchanged. A register
write now lands in the second ``tx_clk`` cycle after its strobe. The read
data of a strobe in the following cycle is formed one cycle after that, so
it still returns the written value. The reader reads a side in 17 cycles
instead of 16, and its sample cycle and commit test are unchanged
("Depth-of-Book Appliance Specification", Section 11).

``make lint``, ``python3 tb/unit/run_units.py --only publisher`` and the 44
short sessions of ``python3 tb/run_session.py`` pass at 0e9ea7e and again
at bfacad7. Since 4942baf the random traffic case also clears ``FRAMES_SENT``
and ``RECORDS_SENT`` one at a time after traffic, because the register
case clears them only while both are zero. Four faults planted by hand in
copies of 0e9ea7e were caught by the publisher testbench: the reader
leaving ``S_LOAD`` a cycle early, a two-byte rotation of ``word_shift``,
``dst_mac[31:0]`` written on the ``DST_MAC_HI`` select, and ``FRAMES_SENT``
cleared by a ``RECORDS_SENT`` write. The last one was caught only with the
new check.

The publisher testbench reads both FIFO pointers through hierarchical
references and fails when a record word is written to a slot that
``tx_clk`` still holds, and when no record is ever written to the last
free slot. With seed 5 the FIFO fills all 16 slots (``python3
tb/unit/run_units.py --only publisher`` at 5d17a15). Two faults planted
by hand in copies were caught: ``write_room`` made from the write pointer
before the cycle's commit, and a space test that stops at 12 slots. The
packetizer of 5c40402 was compared
cycle by cycle with that of e061d02 over 3 million ``tx_clk`` cycles of
random frames, holds and register accesses, with a FIFO model behind its
read port, and no output differed. That comparison is not part of the
repository, and it caught a shifted ``word_load`` planted by hand.

2.6 Decoder table read port
---------------------------

The record reader takes the code, limit-down price and tick size of an
instrument from its segment's decoder through a read port on the decoder's
table block RAM, which holds the ``TABLE`` words that the host reads. The
publisher drives ``table_read`` of one segment at a time, and the slot and
field are shared by both decoders. The signals are listed below.

.. list-table:: Table read port
   :header-rows: 1

   * - Signal
     - Direction at the decoder
     - Meaning
   * - ``table_read``
     - in
     - read request, held until granted
   * - ``table_slot[4:0]``, ``table_field[1:0]``
     - in
     - slot and ``TABLE`` word: 0 code, 1 and 2 the low and high half of
       the limit-down price, 3 tick size
   * - ``table_grant``
     - out
     - the read is taken in this cycle
   * - ``table_data[31:0]``
     - out
     - the word, valid in the cycle after the grant

Host reads of segment addresses below 0x200, which hold the shadow and
``TABLE`` registers, and the decoder's own queue reads go first, so a
request can wait. The ``TABLE`` words of a slot
are rewritten in the cycles after its commit is swapped into the live
table. A request for word 0 is not granted while that rewrite is in
progress, and once word 0 has been granted the rewrite waits until word 3
is granted or the request is dropped. The publisher reads words 0 to 3 in
order and holds its request from the first to the last, so the four words
always belong to one table entry. It reads them
after it has sampled both side records, so the entry is the one in force at
their sequence points or a later one.

2.7 Register target port
------------------------

Each domain has one target port that ``regbus_cdc`` drives from the bridge.
The strobe lasts one cycle, and ``reg_rdata`` must be valid in the cycle
after it. Where several units share a domain, each decodes its own
addresses and drives zero otherwise, and the top level ORs their read data.
A receive line registers its write decode, so a write there takes effect
one cycle after the strobe. It also registers its read decode as a one-hot
select and drives ``reg_rdata`` as an AND-OR of that select and its
registers, with no output register. Its read data is still valid in the
cycle after the strobe and holds the register values of that cycle. This
keeps the long route from the bridge's held address and the read
multiplexer in separate cycles.

.. list-table:: Target port
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``reg_stb``
     - in
     - one-cycle access strobe
   * - ``reg_we``
     - in
     - write
   * - ``reg_addr[11:0]``
     - in
     - word address inside the domain
   * - ``reg_wdata[31:0]``
     - in
     - write data
   * - ``reg_rdata[31:0]``
     - out
     - read data, registered (from a registered select in a receive line)
   * - ``reg_full``
     - out
     - the write was not performed, with the read data's timing. Only the
       decoders drive it, for a write that finds their queue full, and the
       bridge then answers with status 4.

2.8 Book time
-------------

``u_mon`` counts ``book_clk`` cycles in a 17-bit counter, ``book_time``,
with a gray-coded copy, ``book_time_gray``. Each ``rx_line`` synchronizes
the copy with two flip-flops and writes its binary value into the ``stamp``
of every header entry and its low nine bits into that of every message
entry. The line FIFOs rebuild the full stamp, and the arbiter forwards it.
The monitor takes the latency of a message as the book time of its commit
minus its stamp and reports at most 32,767.

3 Top-Level Ports
=================

The ports of ``lob_top`` are listed below. Their I/O standards are given in
the interface specification, and their pins in the LPF.

.. list-table:: Top-level ports
   :header-rows: 1

   * - Port
     - Direction
     - Interface
   * - ``clk_25m``, ``reset_n``
     - in
     - board oscillator and reset pin
   * - ``feed_rxc[3:0]``, ``feed_rx_ctl[3:0]``, ``feed_rxd[15:0]``
     - in
     - RGMII receive of lines 0 to 3, line n on ``feed_rxd[4n+3:4n]``
   * - ``feed_phy_reset_n[3:0]``, ``feed_mdc``
     - out
     - PHY resets and management clock
   * - ``feed_mdio``
     - inout
     - management data, held released
   * - ``pub_txc``, ``pub_tx_ctl``, ``pub_txd[3:0]``
     - out
     - RGMII transmit of the publish port
   * - ``pub_phy_reset_n``, ``pub_mdc``
     - out
     -
   * - ``pub_mdio``
     - inout
     -
   * - ``sram_clk``, ``sram_a[18:0]``, ``sram_ce_n``, ``sram_we_n``,
       ``sram_adv_ld_n``, ``sram_oe_n``, ``sram_bw_n[3:0]``, ``sram_zz``
     - out
     - synchronous SRAM control
   * - ``sram_dq[35:0]``
     - inout
     - SRAM data, byte b on ``sram_dq[9b+8:9b]`` with its parity bit at
       ``9b+8``
   * - ``usb_clkout``, ``usb_rxf_n``, ``usb_txe_n``
     - in
     - USB FIFO bridge clock and flags
   * - ``usb_d[7:0]``
     - inout
     - USB FIFO data
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``, ``usb_siwu_n``
     - out
     - USB FIFO strobes

4 Probe Points
==============

The testbench measures service time and latency from these outputs, which
the top level leaves unconnected.

.. list-table:: Probe outputs
   :header-rows: 1

   * - Unit
     - Signals
     - Meaning
   * - ``rx_line``
     - ``trace_msg``, ``trace_seq[63:0]``
     - pulse in ``rx_clk`` when the last byte of a message leaves the MAC
   * - ``ladder_engine``
     - ``trace_cmd``, ``trace_op[2:0]``, ``trace_seq_valid``,
       ``trace_seq[63:0]``, ``trace_slot[4:0]``, ``trace_cycles[7:0]``,
       ``trace_stamp[16:0]``
     - pulse when a command finishes, with its service time in cycles;
       a command with ``seq_valid`` 0 gives the applied sequence number
   * - ``ladder_engine``
     - ``trace_commit``, ``trace_commit_seq[63:0]``,
       ``trace_commit_stamp[16:0]``
     - pulse with every ``commit_valid``, with the sequence number and
       stamp of the command whose effect the record holds. A commit caused
       by ``OP_CLEAR`` (``seq_valid`` 0) gives the applied sequence number.
   * - ``ladder_engine``
     - ``clear_all`` with ``applied_seq``
     - every ladder cleared by a reset

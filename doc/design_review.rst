=============
Design Review
=============

1 Method
========

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. Concrete cases were
worked through it step by step, covering rates, buffer depths, clock
crossings, resources and pins, and its budgets were recomputed. Only faults
that could be shown with a failing case were reported. The plan was then
fixed for every finding, and no requirement was eased.

The findings of the architecture review are numbered A1 to A12. A second
review of the fixed plan found the cases numbered B1 to B5, each of which is
now a rule of "Depth-of-Book Appliance Specification". Later work that
changes the architecture gets the same review and adds rows to this table.
Row C1 was found while the arbiter was built and changes the line FIFO
size. The change was reviewed in the same way, apart from the work that
produced it. The skew arithmetic of its first text was found wrong, and an
asynchronous flush was found to reach the running arbiter. Both are fixed
in the row as it stands.

Rows C2 to C5 come from the review of three later changes: the deselect
cycle at every SRAM read and write turnaround with its read priority and
45 degree capture phase, the rule that keeps a window fill with a parity
error out of the window, and the budget queue that places a message in the
recovery histogram. The SRAM bandwidth with its deselects, refill reads and
the loader, the forwarding of a read two and three cycles after a write of
the same word (a write held for a turnaround and a fill read included), the
starvation of fills and of one engine's writes under the read priority, the
ordering rules of the SRAM controller, a fill voided by a recenter or by a
message write to its tick, and a design whose commands exceed 18 cycles
were worked through, and no fault was shown in them. A sweep of request
offsets on the four engines' ports with grade 7 clocks lengthened a message
read's round trip by at most 2 book cycles, within the room given in "SRAM
Interface Timing Budget", Section 10.

Row C6 comes from the review of the refill's search ahead of a landing
target (specification Section 7.4). The following cases were worked through
the engine's RTL, and no fault was shown in them: a message that adds or
removes a level between the cache tail and the landing target, between the
landing target and the target found ahead, or at either of them; the target
found ahead set to zero while its slot read is in flight or while it waits
with the word of its slot; a side clear, a table commit, a gap marker, a
``book_clk`` reset and an ``sram_clk`` reset at each refill state; a
recenter and a window fill on the ladder while a target waits; a landing
target that fills the cache or is dropped; a stale refill response after an
abort or a clear; and a refill read that takes the message port in CALC or
APPLY ahead of the command's posted write and the next command's read. A
landing target never installs while a command holds its ladder, because its
install needs two free cycles, so the refill target named in a message's
snapshot is still its first target when the message ends. The engine's unit
testbench (``python3 tb/unit/run_units.py --only ladder_engine``),
``sparse_top_removal`` and ``sparse_top_removal_g7`` (hold and service 6
cycles, main maximum 232.0 ns and 276.8 ns) and ``make model`` (7,274,147
states of the engine model, no error) passed on the source of b135f4c. On a
copy of that source, sessions were added to the generator for two further
cases, and both passed on both grades. A change of a level far beyond the
cache after every first, second or third removal of a sparse book's best
level, which drops each target found ahead, kept hold and service at 6
cycles. Removals of one sparse ladder's best level alternating with
SRAM-path reduces on a second ladder, so that refill reads share the message
port with command reads and writes, gave at most 15 cycles on grade 8 and 14
on grade 7. These sessions are not kept.

Row C7 comes from the review of the change that gives the landing register
its own ladder, so that the search can serve another ladder while a landing
target waits for its SRAM read (specification Sections 7.4 and 16). On the
source of 0825a21 merged with the main line (0fcc715), and again at 256bfaf,
which adds a change of form in the refill's LOAD state,
``sparse_two_ladders``, ``sparse_three_ladders`` and ``sparse_all_ladders``
passed with hold and service of 6 cycles on both grades and main maxima of
232.0 ns on grade 8 and 260.0 ns on grade 7. Their 4 ms versions on both
segments (``_long`` and ``_long_g7``) passed at 256bfaf with the same
figures and 3.699 million messages a second on each segment. The failing
case of row C6 therefore no longer fails at line rate.

The rate arithmetic of Section 7.4 was recomputed from its counted steps.
The search stage takes at most 6 + 9 + 4 = 19 book cycles and the landing
register 12 + 1 + 2 = 15, and 18 with the SRAM contention of row C2 (3 book
cycles on grade 8, 2 by its sweep on grade 7). Both are below a message
interval of 24 and 21.3 cycles. An install then follows its removal by at
most 19 + 1 + 18 = 38 cycles, against two message intervals of 42.7 on grade
7, so the claim that no command waits at line rate holds with little room. A
command on the landing ladder can hold the install for up to 8 more cycles,
but such a command is a message of its own, so it also delays the next
removal. Note that a search beyond the landing target gives way only while
that target waits, and one that outlives the install keeps the search until
it ends. No run showed a command waiting from either.

Line-rate cases were run on the same source with a copy of the engine's unit
testbench, and no command waited at an idle engine in any of them. They were
removals of the best level rotated over 2, 3 and 24 sparse ladders at 21 to
24 cycles a message, the same with SRAM reads up to 4 cycles longer than the
testbench's longest or with the message port refusing 30 % of cycles,
ladders whose targets alternate between the window and the SRAM, targets in
the next occupied group, and SRAM-path reduces of another ladder between the
removals. Random traffic over two and four sparse ladders of each engine,
with removals of the best level, changes around the cache tail and the
targets, insertions in front, side clears, gap markers and commands without
a level, matched the reference at every commit on six seeds. Few of its
refills read the SRAM (at most 58 reads in a case of about 9,000 commands),
so it adds little on reads that overlap. These probes are not kept.

The following cases were worked through the engine's RTL, and no fault was
shown in them. A command on the landing ladder or the search's ladder, at
each refill state and with one ladder holding both, acts only on the parts
on its own ladder, compared when it ends, and its snapshot takes the landing
target ahead of a target searched beyond it. A refill read is granted only
while the landing register is empty, its generation advances at the grant
and is 15 bits wide, and a response is compared only while a landing target
waits for it, so the response of an abandoned read is discarded whichever
ladders the two stages hold. A side clear or a table commit voids the parts
of the refill on its own ladder, an ``sram_clk`` reset voids both stages and
the response in flight, a gap marker changes no level, and a parity error of
a refill read marks the landing ladder. A recenter or a fill on either
ladder leaves a slot word taken by the search valid, because a fill writes
only a slot whose tag differs from its tick. A landing target that fills the
cache drops the target found beyond it. A ladder that waits behind the fixed
order of the others still has its ten published entries. A second removal
leaves it with ten, and it is then searched first while the engine holds
every command, so no command can restart its refill. The 26-ladder build was
not run.

The two-ladder model checked 1,111,643 states in 17 s with no error
(``make -C model refill-model`` on the same source). It has three ticks a
ladder and a cache of one published entry and one spare. Besides the omissions listed
in "Model Checking of the Engine and Arbiter Protocols", it has no hold of
commands while a ladder is down to its published entries and no fairness, so
a search that gives way and is taken again without end is not an error, and
starvation is checked only by the testbench.

Rows C8 to C10 come from the review of the change to 26 instruments per
segment, now the default build (``SLOTS`` = 26), on the source of 87d9200.
The following cases were worked through its RTL and documents, and no fault
was shown in them. Ladders 24 and 25 take words 0 to 511 and 512 to 1,023 of
window group 6, two 1K x 18 EBRs whose read registers are cleared while the
group is not read. Ladders 26 to 31 select no group, so they read zero and
write nothing, where ladder 26 would otherwise alias ladder 24. The group's
write path and read-after-write order are those of the full groups. Bitmap
bank 3 holds ladders 24 to 31 in its 512 words, and the cache entries of
ladders 16 to 25 take ten words of a 16-word RAM. The decoder resolves 26
matches in seven groups of four and keeps slots 0 to 25 of its table apart
from the shadow mirror at slot 31. ``TABLE`` reads of slots 24 and 25 (0x1C0
to 0x1CF) return the entries and those of slots 26 to 31 read 0, and a
``COMMIT`` of 25 is taken while one of 26 is ignored. The publisher scans 52
instruments with a six-bit pointer, its record stores hold 128 words, byte 7
of the snapshot record carries slot 25, and ``DIRTY_PENDING`` counts up to
52 in seven bits. The highest SRAM word in use (segment 1, ask, slot 25,
tick 4,095) is 0x79FFF, and 2 x 2 x 26 x 4,096 = 425,984 words are used as
specification Section 13 states. Every per-slot action (decoder match, gap
marker, the clears of a reset or a ``COMMIT``, the dirty flags, the window
loader and the record store commit) is taken in parallel or per command, so
no path gains a cycle and the budgets of specification Sections 3 and 12.1
stand. Only the publisher's full scan grows, from 48 to 52 book cycles,
outside the latency.

The synthesized design holds 179 EBRs against the plan's 184 (monitor 1 of
2, SRAM controller 2 of 4, bridge none of 2), five short as the
24-instrument build is (163 against 168). At 26 slots on 87d9200, lint,
``make cdc`` (2,332 arcs, none unlisted), ``make reftest`` (133 pass), the
15 unit testbenches, the 41 short sessions and the four-state run of ``make
icarus`` were run. Every one passed except the three listed misses, which
fail as with 24 slots. Slots 24 and 25 carry traffic in ``mixed_short``,
``price_walk`` and ``limit_band``, and ``flood_sram_path`` floods slot 25
with the same longest service (15 cycles) and main maximum (326.6 ns) as
slot 0 at f679b13, and 367.2 ns on grade 7 as at 13febd1. ``make netlist-sim
GRADE=8 SLOTS=26`` passed as well, with the 32 published datagrams and 52
register responses of ``mixed_short`` equal to the RTL run, so the 1K x 18
group and its output reset gave the RTL's results in the synthesized
netlist. A grade-7 place and route of 87d9200 at 26 slots (``make pnr
GRADE=7 SLOTS=26 SEED=1``) met every clock with no hold violation and
packed, and ``make crossings`` found every crossing within its bound (least
slack 3.96 ns, ``usb_clk`` to ``rx_clk[0]``). Router1 took 1,853 s, against
1,086 to 1,373 s at 24 slots. ``make mutants`` caught all 16 live planted
faults at 26 slots, rows 9 and 16 on the remainder group among them, and row
1 stays equivalent. Seed 1 of grade 8 (``make pnr GRADE=8 SLOTS=26 SEED=1``)
was stopped unfinished after 2,276 s of router1, with 58,785 wires still
overused against 57,177 at 1,394 s, while eight place and route runs shared
the machine, so grade 8 has no routed figure at 26 slots. The other seeds,
the line-rate sessions of 4 ms and line coverage were not run at 26 slots.

The routed figures are listed below beside seed 1 of the release of
13febd1 at 24 slots.

.. list-table:: Grade 7, seed 1, 24 and 26 instruments
   :header-rows: 1

   * - Clock (MHz)
     - Target
     - 24 slots, 13febd1
     - 26 slots, 87d9200
   * - ``book_clk``
     - 83.33
     - 88.63
     - 86.10
   * - ``feed_rxc[0..3]``, worst
     - 125
     - 143.74
     - 138.03
   * - ``sram_core_clk``
     - 125
     - 125.87
     - 128.07
   * - ``tx_clk``
     - 125
     - 153.94
     - 128.42
   * - ``usb_clk``
     - 60
     - 81.97
     - 83.13

Row C11 comes from the review of two later changes: the 17-bit latency
stamp, which the line FIFO rebuilds from the low nine bits of a message
entry and keeps from wrapping with its aged-entry counts (specification
Section 12.3), and status 4 for a shadow or ``COMMIT`` write that finds the
decoder's queue full ("Depth-of-Book Appliance Interface Specification",
Sections 4 and 7.4). The following cases were worked through the RTL and
documents, and no fault was shown in them.

The MAC releases a verified frame from its ring a byte a cycle, so the
entries of one datagram are stamped 32 ``rx_clk`` cycles apart (24 book
cycles on grade 8 and 21.3 on grade 7), and the header and its first message
31 of those cycles apart. The carry compare is exact for every spacing below
512 book cycles, which covers messages that straddle a wrap of the low nine
bits and a wrap of all 17. A receive clock that stops for less than the
clock monitor's 32 book cycles stretches one spacing by at most about 40
cycles, and a longer stop resets the line and flushes both sides of its
FIFO. Every flush (a ``book_clk`` reset, a receive-line reset or a lost
receive clock) clears the last stamp and the aged-entry counts, and the
parser cancels the rest of a datagram once ``fifo_wr_up`` falls, so the
first entry after a flush is a header. A datagram cut short, with no message
after its header or fewer than its count, ends at the next header, which
carries the full stamp. Heads held for 511, 512 and 513 cycles read exactly.
A head becomes older at the second ``STAMP_AGED`` tick after its write
pointer reaches ``book_clk``, when it is at most 65,536 cycles old plus the
pointer crossing, so a head held for 65,535 cycles or more reads the limit.
The arbiter takes the stamp of the copy that it forwards, from either line,
in the cycle of the forward. A gap marker and ``OP_CLEAR`` carry stamp 0,
but their commits have ``seq_valid`` 0 and are not counted. The book time
reaches each receive line as a registered gray code, sampled at 125 MHz,
faster than the book clock on both grades, and its crossing is listed in
"Clock and Reset Plan".

The longest latency of Section 12.3 was recomputed as 5,625 + 10,000 + 38 +
469 = 16,132 cycles on grade 8 and 5,000 + 10,000 + 38 + 417 = 15,455 on
grade 7, with ``LINE_TIMEOUT`` at its reset value and the supported skew of
60 µs. The section serves the entries behind the head in 18 cycles each. Row
C7 bounds the hold of a single command behind a backlog at 55 cycles
(specification Section 7.5), but the drains measured averaged at most 17.0
cycles a removal, so the entries behind the head still wait less than the
head. At the largest ``LINE_TIMEOUT`` of 2\
:sup:`32` - 1 cycles a head waits for about 46 s on grade 8 and 52 s on
grade 7, and its aged stamp reads the limit.

A write that finds 256 writes queued behind a waiting ``COMMIT`` is refused,
and the 256th write is still queued. A refused write is written neither to
the queue nor to the shadow mirror. A write refused in the cycle in which
the ``COMMIT`` swaps or the queue pops is still refused, because the full
flag is the count at the start of that cycle, which the interface's rule of
a write that finds the queue full allows. A ``book_clk`` reset with the
queue full keeps the queue and the waiting ``COMMIT``, answers accesses with
status 1 meanwhile and clears the refusal flag, and the queue drains after
the release. The refusal flag is registered with the decoder's read data and
captured with it (``READ_LATENCY`` 1 for the segment targets). It is held
while the acknowledge is high and read in ``usb_clk`` only after the
acknowledge has passed its two flip-flops, as the read data are, and it is
listed in "Clock and Reset Plan". Every status 4 response is counted in
``BUS_ERRORS``, as every nonzero status is.

The unit testbenches ``line_fifo_stamp``, ``decoder`` and ``usb_bridge``
(``python3 tb/unit/run_units.py --only NAME``) and the sessions
``resets_each_domain``, ``line_loss_mid_datagram``, ``monitor_readback`` and
``latency_readback_wrap`` passed on 9e5f937. The longest hold and service in
``resets_each_domain`` was 6 cycles on every engine, so no command waited
through its ``sram_clk`` reset of 1 µs.

2 Findings
==========

Each finding is listed below with its failing case, its severity, the fix
and the test or run that covers it.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - A one-sided flood of SRAM-path reduces on grade 7 needs 18 cycles of
       service and a 4-cycle commit per message against one message every
       20 cycles. The backlog grows, latency passes 600 ns within a
       datagram and the line FIFO overflows into a false gap.
     - critical
     - The commit latches the record in one cycle and is written while the
       next message is served, so service stays at 18 cycles.
     - ``flood_sram_path`` on both grades, with the maximum service cycles
       and the latency maximum in ``runs/``
   * - A2
     - A side record of ten levels is about 450 bits. Six shared EBRs cannot
       take four engines' commits at 144 bits a cycle, and a one-EBR store
       needs 15 cycles a commit, 618 ns on grade 7.
     - major
     - Each engine writes its own record store four EBRs wide. The plan
       carries 160 EBRs, 176 with 26 instruments.
     - the utilization report in ``runs/`` and the latency histogram
   * - A3
     - After a recenter a tick is queued for a fill, a message then writes
       the tick, and the fill's older value lands afterwards with a
       matching tag. A later reduce empties a level that should hold a
       quantity.
     - critical
     - Fills carry the ladder's epoch and are applied through the window
       write port only while the epoch is unchanged and the tag differs
       from the tick. A fill read waits for its engine's earlier writes.
     - engine model variants without the epoch and tag check and without
       the fill barrier, and ``engine_fill_race_*``
   * - A4
     - A refill fetching level 190 is in flight when a message adds level
       194 between the last entry (197) and the target. Level 194 never
       enters the cache. Variants install a level emptied in flight or one
       of a cleared book.
     - critical
     - A refill in flight reserves the cache tail and is corrected,
       retargeted or cancelled by every message at or beyond the last
       cached tick, every spare shift and every clear. An empty target is
       never installed.
     - engine model variant without refill correction, and
       ``engine_refill_race_*``
   * - A5
     - With line B down, line A loses a datagram. The gap makes 24 sides
       stale in each engine at 96 cycles a commit, and the first message
       after it lands at about 1.4 µs on grade 8.
     - critical
     - The gap marker sets a stale vector and a dirty vector in one cycle,
       and the reader adds the stale flag when it copies a side.
     - ``gap_flood_line_down``
   * - A6
     - A record taken from the dirty set is lost with the FIFO in a
       ``tx_clk`` reset, and a quiet instrument is never published again.
     - major
     - Every dirty flag is set when the ``tx_clk`` reset is released.
     - ``tx_reset_quiet``
   * - A7
     - Refresh begin and two levels arrive, an ``sram_clk`` reset clears
       every ladder, and refresh end marks the side fresh with one level of
       four.
     - critical
     - A clear that a refresh begin did not cause cancels every refresh in
       progress.
     - ``refresh_straddle_reset``
   * - A8
     - The host reads a receive counter when that clock is lost. The access
       either waits forever or returns garbage, and a phantom access runs
       when the clock returns. A ``usb_clk`` reset does the same in reverse.
     - major
     - A four-phase handshake that returns to zero, gated by a synchronized
       domain-up status, with status 1 for a down domain and a timeout with
       status 2.
     - ``regbus_dead_clock``
   * - A9
     - The normalizer restarts its numbering at 1 while 10,000,000 is
       expected. Every copy is dropped as a duplicate and all instruments
       freeze while shown as fresh.
     - major
     - When both live lines deliver only numbers below the expected one for
       longer than the line timeout, a resequence is counted, a gap marker
       sent and the new head taken.
     - arbiter model variant without resequence, and
       ``normalizer_restart``
   * - A10
     - A one-EBR line FIFO holds about 128 messages, 34 µs. At 40 µs skew a
       loss on line A becomes a gap although line B delivers the datagram.
     - major
     - Two EBRs per line FIFO, a supported skew of 60 µs, and a counted gap
       beyond it.
     - ``skew_60us_hole`` and ``skew_90us_gap``
   * - A11
     - The last cached bid is at bit 40 of group 15 and the next level is in
       group 10, so two dependent group reads are needed.
     - minor
     - The refill budget allows two dependent group reads.
     - ``two_group_refill`` and the engine's out-of-context timing
   * - A12
     - At 3 µs skew with a loss on line A, about 50 messages that never
       waited exceed 600 ns on grade 7 while the engine drains the backlog,
       and they are counted in the main histogram.
     - major
     - The recovery histogram also takes every message queued while such a
       backlog remains, and the specification records the arithmetic.
     - ``skew_backlog_recovery``
   * - B1
     - A healthy side gets refresh begin and is cleared, but stays marked
       fresh, so a partly rebuilt book is published as valid until refresh
       end.
     - critical
     - Refresh begin sets the stale flag in the same step as the clear.
       Refresh end clears it only with no gap and no other clear between
       them.
     - ``refresh_healthy_side``
   * - B2
     - The numbering jumps back by fewer numbers than arrive within one
       line timeout. Messages of the new numbering are dropped as duplicates
       until they pass the old expected number, then taken with no gap, so
       the book is silently wrong.
     - critical
     - A datagram whose first number falls below the end of its line's
       previous datagram latches a restart for the line. A gap marker goes
       out before the next accepted message and the resequence is counted.
     - ``short_backward_jump`` and the arbiter model variant without the
       restart latch
   * - B3
     - A table entry rewritten one register at a time while its messages
       flow decodes some messages with a mix of old and new fields, and the
       old instrument's levels stay in the ladder under the new code.
     - major
     - Entries load through shadow registers and a ``COMMIT`` write, taken
       between two messages. It sends an in-order clear to both sides of
       the slot, cancels their refreshes and sets their stale and dirty
       flags.
     - ``table_reload_live``
   * - B4
     - A refresh begin or end on a message with an off-band or off-tick
       price is dropped with the message, so the side is never cleared or
       never repaired.
     - major
     - Only the level update is counted and suppressed. The refresh flags
       still reach the engine in sequence.
     - ``refresh_flags_bad_price``
   * - B5
     - After a ``book_clk`` or ``sram_clk`` reset, a quiet instrument keeps
       its last published book, shown as valid, because nothing marks it
       dirty.
     - critical
     - An empty record is written for every side and every dirty flag is
       set before the snapshot reader restarts.
     - ``reset_publishes_stale``
   * - C1
     - Line B lags by 50 µs and line A loses a datagram. The receive parser
       admits only whole datagrams, so a 256-entry line FIFO holds five
       full datagrams (60.9 µs), and the hole is filled only when B's copy
       has been released at line rate, about 6 µs after the skew. The
       waiting FIFO fills at about 52 µs of skew and the hole becomes a
       false gap.
     - major
     - The line FIFO holds 512 entries in four EBRs, and ``full`` is a
       skew limit above 271 entries, reached at 72.3 µs of skew with full
       datagrams. The read side takes the write side's reset through a
       synchronizer, so the running arbiter never sees an asynchronous
       clear. The plan carries 168 EBRs, 184 with 26 instruments.
     - ``skew_60us_hole`` and ``skew_90us_gap``, generated only when the
       outcome holds for lines shifted by 5 µs, and the review of this
       change
   * - C2
     - With grade 8 clocks, a read of engine 1 and a posted write of
       engine 2 are accepted in book cycle k, engine 0's message read in
       k + 1 and a read of engine 3 in k + 2. The pins carry engine 1's
       read, a deselect, engine 2's write, a deselect, engine 3's read and
       then engine 0's read, four ``sram_clk`` cycles later than alone,
       because the round robin restarts after engine 2. Engine 0's round
       trip grows by 3 book cycles over the same alignment alone. With the
       uncontended service of 15 cycles this gives 18, and 19 with one
       synchronizer a cycle late.
     - major
     - Fixed in 202677c and 884b980. Engine 1's read can only be a
       refill read, because a segment takes one command at a time. The
       arbiter now grants command reads first, with a refill read ahead of
       one in its queue, then posted writes, refill reads and fills, on a
       turn that no grant restarts, and the response is taken a book cycle
       sooner.
       "SRAM Interface Timing Budget", Section 10, derives that the service
       stays within 18 cycles up to 4 ``sram_clk`` cycles of contention on
       both grades, on grade 8 while the two crossings of the round trip
       add up to less than one book period. The largest contention found
       is 4 cycles, by a search of random mixes, not a proof. This case now
       costs 2 cycles, a round trip of 10 and a service of 16. A formal
       check on the RTL at line rate ("SRAM Interface Timing Budget",
       Section 10.4) reaches 3 cycles and finds none above 4 within 20
       steps, but its induction did not close, so the bound is still
       unproved.
     - the contention case of the SRAM controller's unit testbench, with
       and without the issue register: 48 clock offsets for a read alone,
       this case and a bound case, and 2,000 random mixes, failing on a
       service above 18 or a contention above 4. ``flood_sram_path`` and
       ``flood_sram_path_g7`` serve in 14 cycles. ``make sram-proof``, which
       fails while its induction is undecided and the planted swap of
       writes and command reads is not caught.
   * - C3
     - The bid ladder of slot 19 recenters from a best of 3000 to 2900, and
       the loader requests a fill of tick 2550, whose SRAM word fails
       parity. A refresh begin arrives in the next book cycle and the
       refresh ends 27 cycles later with the side fresh. The fill response,
       held for 150 cycles, arrives about 120 cycles after the refresh end.
       A side clear does not void the loader's entries, so the error is
       reported and the side stays stale until another refresh, although
       tick 2550 was cleared. With a normal round trip the error lands
       inside the refresh and cancels it, and a table commit passes the old
       instrument's error to the new one. A refill response after a clear
       is discarded with its parity error.
     - major
     - A side clear voids every loader entry of its ladder, as a recenter
       does, and clears the ladder's pending parity flag. A fill's parity
       error is reported only for an entry still valid at its response. A
       word of a level that survives the clear stays on the SRAM path and
       is checked by the read that uses it.
     - ``fill_parity_refresh`` and its control in the engine's unit
       testbench. The case fails without the fix (the side is left
       stale).
   * - C4
     - On grade 8 line B lags by 3 µs and line A loses a datagram, so ten
       messages are released at once. A design serves every command in 15
       cycles but leaves the segment idle for 100 book cycles (1.07 µs)
       after the message that ends the hole. The first following message
       waits 240 cycles where the budget queue gives 170. The design still
       drains before the budget queue, so no message of the main histogram
       waits. The drain time of the design stops at the first idle cycle
       and counts one command, so ``slow_drains`` passes as well. With 222
       messages released at 60 µs of skew the same design could stall for
       about 24 µs by the arithmetic of the specification, Section 12.2.
       A table commit in the backlog also ends the measured run.
     - major
     - Each message of the recovery histogram is bounded by its own wait
       in the budget queue, from its MAC time to the time the queue starts
       it, plus the specification's 600 ns, in place of the drain
       comparison (specification Section 12.2). The latency budget of
       Section 12.1 was not taken as the bound, because it is the design's
       estimate and not a limit.
     - ``test_stalled_recovery_fails`` and ``test_recovery_limit_adds_the_budget_wait``
       of the reference model's tests; every session checks the bound.
   * - C5
     - On grade 7 a design serves every command in exactly 18 cycles. The
       message that ends a hole arrives from line B two cycles later after
       its MAC than the messages of line A, within the arrival jitter of
       the latency budget. One message waited, and the following messages
       leave line A's MAC 17 cycles after the release and every 20 cycles
       after that. The budget queue serves its last recovery message, the
       tenth that follows, until 216 cycles (2.76 µs) after the release.
       The eleventh arrives at 217 cycles, one cycle before the design's
       previous command ends, so the design's run of commands lasts 234
       cycles (2.99 µs) and ``slow_drains`` fails a design that meets the
       specification.
     - minor
     - The drain comparison no longer fails a run. The bound of row C4
       accepts this case, and the drain of each backlog is only reported.
     - the bound of row C4; the case itself is not kept as a test.
   * - C6
     - Three instruments of one side of a segment hold sparse books, as in
       ``sparse_top_removal``, and the best level of each is removed in turn
       at line rate, so consecutive refills are on different ladders. The
       pool is closed while a landing target waits, so the next ladder's
       search starts only after that target installs. Each refill then takes
       the whole sequence of specification Section 7.4 (search 7 to 10
       cycles, slot read 3, SRAM read 12, install 1, and the ladder pick)
       against a message every 24 book cycles on grade 8 and 20 on grade 7,
       because the search ahead serves only the next refill of the same
       ladder. Hold and service reach 49 book cycles on grade 8, with 58
       messages above 600 ns (maximum 686.4 ns), and 45 cycles on grade 7,
       with 731 above 600 ns (maximum 4.4 µs), while every snapshot matches
       the model. With two ladders they reach 19 cycles on grade 8 and 29 on
       grade 7, within 600 ns. Before the change three of these cases gave
       62 to 64 cycles. Section 7.4 says that a flood of removals of the
       best level keeps the cache at ten entries with no command waiting on
       either grade.
     - major
     - Fixed at 0825a21, 00da104 and db3c8ff. The landing register keeps its own
       ladder and count, and while its target waits for the SRAM the search
       serves another ladder that needs a refill, so that ladder's search
       and slot read overlap the first one's read (specification Section
       7.4). Commands act on the landing target and the search target of
       their own ladder, as the two-ladder model of "Model Checking of the
       Engine and Arbiter Protocols", Section 1.8, requires. Mixed removal
       patterns on two ladders can still make a command wait 1 cycle at
       grade 7's message interval (specification Section 7.4).
     - ``sparse_two_ladders`` and ``sparse_three_ladders`` and their
       ``_g7`` entries, 6 cycles of hold and service on both grades; the
       engine unit testbench's ``line_rate_*_ladders``, ``pattern_*``,
       ``land_abort_*`` and ``random_sparse_ladders``; ``make model`` and
       ``make variants``. The two-ladder model's race, a command of the
       landing ladder that meets its landing target while the search holds
       the other ladder, is reached in every run of ``engine_land_race_1``,
       ``land_race_emptied`` and ``land_race_cleared`` in the engine unit
       testbench, which hold the target's refill response. With the model
       variant's fault planted in ``eng_refill`` (planted fault 18) each of
       the three fails, and of the other unit cases only
       ``random_sparse_ladders`` and ``land_abort_land_emptied`` catch it
       ("Top-Level Testbench and Files", Section 8.5, at d32225d). The
       session ``engine_land_race_1`` does not reach the race.
   * - C7
     - Line B lags and line A loses a datagram during a flood of removals of
       the best levels of sparse ladders of one engine, so the backlog
       released when the hole is filled reaches the engine back to back.
       Each removal is a cache hit served in 6 cycles, so a ladder is
       removed again before its first refill installs and is left with its
       ten published entries. The engine then holds every command until
       that refill installs, which follows the search in progress, the
       landing target ahead of it, its own search and its own SRAM read. In
       the engine's unit testbench, with SRAM reads of 9 to 12 cycles (the
       longest gives an SRAM-path command its 18 cycles), a queued command
       was taken up to 38 cycles after the one before it with one ladder,
       42 with two, 53 with three and 55 with 24, against the 18 cycles
       with hold of specification Section 7.1 that every session checks.
       The drains averaged 15.0 to 17.0 cycles a removal, within the budget
       queue's 18, so the recovery bound of Section 12.2 was not shown to
       fail. The source before the change (e061d02) gave 38, 56, 55 and 69
       cycles and averaged 16.4 to 23.5.
     - major
     - Fixed in the specification (59e38e0, Section 7.5), with no change
       to the RTL. Section 7.5 derives the hold from the refill steps
       while the engine holds. With one ladder its own search starts 2
       cycles after the END of the removal that left it at ten, so the
       hold is L + 21 cycles, where L = r + 4 is the refill's grant to
       install and r the SRAM round trip. With more ladders a landing
       target and a searched target of other ladders can stand ahead,
       the search being taken by the first of them one cycle after the
       END at the latest, and the hold is max(L, 19) + max(L + 1, 19) +
       L + 1. At the 12-cycle round trip that still gives an SRAM-path
       command its 18 cycles the bounds are 37 and 55. The worst case
       counted in the unit testbench (three ladders) runs as follows.
       Ladder 16's removal ends at cycle E and leaves it at ten. Ladder
       15's target was granted at E - 6 and installs at E + 10. Ladder
       9, in the search, is granted at E + 11 and installs at E + 27.
       Ladder 16 is picked at E + 12, has its slot word at E + 22, is
       granted at E + 28 and installs at E + 44, so the next command
       waits 45 cycles. A command whose message is in the recovery
       histogram (Section 12.2) is held to the bound for the ladders
       that its engine changed in the 2,000 cycles before, and every
       other command keeps 18 cycles of hold and service. The recovery
       bound of Section 12.2 still judges every recovery message.
     - ``hole_one_ladder``, ``hole_two_ladders``, ``hole_three_ladders``
       and ``hole_all_ladders`` with their ``_g7``, ``_long`` and
       ``_long_g7`` entries, all 16 passing at dd53b07 (runs/028), every
       recovery message within its bound. With the short and 4 ms sessions
       together, grade 8 and then grade 7 give the figures below. One
       ladder holds a command 30 and 12 of 37 cycles, the longest recovery
       latency is 10,266.1 and 10,225.4 ns after the 10 µs skew, and the
       backlog drains 7.35 to 8.20 and 8.09 to 9.47 µs after the release.
       Two ladders give 31 and 31 of 55 cycles, 9,384.5 and 9,484.2 ns, and
       11.44 to 16.95 and 13.19 to 24.90 µs. Three ladders give 44 and 41
       of 55 cycles, 9,386.8 and 9,420.9 ns, and 16.14 to 17.31 and 24.93
       to 26.67 µs. Every ladder gives 42 and 42 of 55 cycles, 9,385.5 and
       9,420.3 ns, and 9.11 to 10.64 and 10.67 to 13.07 µs. The budget
       queue drains the same backlogs in 8.26 to 24.96 µs on grade 8 and
       9.29 to 39.31 µs on grade 7. ``ladder_engine_backlog`` passes at
       c9b8e5c with holds of 33, 33, 45 and 45 cycles for 1, 2, 3 and 26
       ladders. Each check fails with its bound set one cycle below the
       longest hold (runs/028).
   * - C8
     - The 26-instrument build is floorplanned. ``flow/floorplan.py`` fixes
       window group 6 and bitmap bank 3 of each engine to four more EBR
       sites: engines 0 and 1 in row 82 from columns 33 and 75, engine 2 in
       row 46 from column 33, inside the segment 1 receive region, and
       engine 3 at columns 75 and 78 of row 46 and 80 and 82 of row 22. An
       engine's EBRs then span 43 to 45 columns, and between the engines
       only column 82 of rows 46 and 70 stays free. Specification Section
       2.1 still says that the floorplan stops on this build, gives each
       engine 16 and 14 sites and lists the sites of 24 instruments only,
       so it does not describe the placed design.
     - minor
     - Fixed at 899de4b. Section 2.1 gives the sites of the remainder group
       and the fourth bank of each engine, the free EBR sites of each row
       (18, 17, 19 and 16 in rows 22, 46, 70 and 82) and the budgets of the
       receive regions, and names the 24-instrument build where it gives
       its sites.
     - the floorplan of the grade-8 netlist of 87d9200 run up to placement
       (179 EBRs, 138 of them fixed, the 10 EBRs of each receive region in
       17 and 30 free sites) and the routed grade-7 run of Section 1
   * - C9
     - ``make ooc UNIT=ladder_engine`` elaborates the engine with its
       module default of 24 ladders, because ``flow/ooc.sh`` passes no
       ``SLOTS``. On 87d9200 it builds six window groups and three bitmap
       banks. The engine of the product build, with a seventh group in the
       OR behind the slow EBR outputs and a fourth bitmap bank, is never
       timed alone, so the 125 MHz rule of "Unit Interfaces of the
       Depth-of-Book Design", Section 2.5.1 is reported from the wrong
       configuration.
     - major
     - Fixed in 83b12b7. ``flow/ooc.sh`` hands the build's ``SLOTS`` to
       ``read_slang`` for a unit that has the parameter, and Section 2.5.1
       gives the engine's figures at 26 ladders (bbab2cc).
     - ``make ooc UNIT=ladder_engine FREQ=125`` at bbab2cc, 26 ladders:
       133.69, 132.93 and 139.90 MHz. The same commands run by hand with
       ``-G SLOTS=26`` on 87d9200 (grade 8, 125 MHz) give 34 EBRs and
       6,126 LUT4, routed at 125.88, 126.50 and 137.48 MHz on seeds 1 to
       3, where 24 ladders give 136.43, 137.99 and 132.12 MHz.
   * - C10
     - The documents give figures of the 24-instrument build for the
       default build. Specification Section 1 counts 48 instruments, 96
       ladders and 14.2 Mbit, where 26 instruments a segment give 52, 104
       and 15.3 Mbit. Section 3 publishes all 48 instruments in seven
       datagrams, 83 µs, where 52 need eight, 94.8 µs, for example after a
       ``tx_clk`` reset. "Unit
       Interfaces of the Depth-of-Book Design", Section 2.5.1 gives the
       high cache RAM to ladders 16 to 23. "Top-Level Testbench and
       Files", Sections 9 and 10 give line coverage and the netlist test
       at 24 slots and say that the netlist test takes no other count,
       while both now run at 26, and ``--slots`` of
       ``tb/run_session.py`` is not described.
     - minor
     - Fixed at 37b772d, bcafd59 and 05f5c83. Specification Sections 1
       and 3 give 52 instruments, 104 ladders and 15.3 Mbit, and eight
       datagrams in at most 94.8 µs. "Unit Interfaces of the Depth-of-Book
       Design", Section 2.5.1 gives ladders 16 to 25. "Top-Level Testbench
       and Files" describes ``--slots`` in Section 6 and gives 26 slots for
       coverage and the netlist test in Sections 9 and 10, the netlist test
       at the slot count of its netlist.
     - not covered, arithmetic only
   * - C11
     - On grade 8 ``SOFT_RESET`` bit 1 is set while the feed is quiet, and
       the ``sram_clk`` reset clears every ladder. Line A of segment 0 then
       delivers one datagram of three adds to empty bid levels of slot 0
       and falls silent. ``m_ready`` stays low while the SRAM side holds,
       so the first add's write waits in the engine's port register, the
       second's in its post register, and the third add waits in CALC.
       The bit is cleared 1.5 ms (140,625 book cycles) after the datagram.
       The third add commits about 140,700 cycles after its stamp, after it
       has left the line FIFO and its aging, and the 17-bit difference
       gives about 9,600, so ``LATENCY_MAX`` reads that instead of 32,767.
       Every hold past the line FIFO of 131,072 to 163,839 cycles (1.40 to
       1.75 ms on grade 8), and of each such range 131,072 cycles further
       on, reads short, and one within 63 cycles of a multiple of 131,072
       is counted in a low bin. Specification Section 12.3 says that no
       hold behind the FIFO comes near 65,520 cycles, and it and the book
       common registers of the interface specification name a wait behind
       a hole as the only way to reach the limit.
     - minor
     - Not fixed in this review. A command held past the line FIFO must
       keep the FIFO's marking, for example by counting the ``STAMP_AGED``
       ticks that the decoder's and the engine's command registers hold it
       across and committing it at the limit after two ticks. Otherwise the
       specification must state that ``LATENCY_MAX`` and the bins are not
       valid after an ``sram_clk`` reset longer than 65,000 book cycles.
       Section 12.3 and the book common registers must name the
       ``sram_clk`` reset among the waits that reach the limit.
     - ``latency_monitor_hold`` in the unit testbenches, a listed miss. A
       commit 140,625 cycles after its stamp reads 9,553 (``python3
       tb/unit/run_units.py --only latency_monitor_hold`` at 5e984df). No
       session covers the case, because the checker times a message only
       from a ``msg`` line within 400 µs of its commit. A probe session on
       9e5f937, not kept, sent four adds during an ``sram_clk`` reset of
       20 µs. The third was held in the engine until the release and
       committed 15,023.8 ns after its MAC time, with its service count
       stopped at 255.

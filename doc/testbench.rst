=============================
Top-Level Testbench and Files
=============================

1 Flow
======

A session file describes the stimulus of one run. The testbench drives it
on the device pins and writes a trace file. The checker reads both files,
runs the reference model and compares every published snapshot record with
the model's book at the record's sequence points. A run passes only when
the checker finds no mismatch, no missing final state and no sequence point
that goes backwards, except across a restart marker or a reset that clears
the books.

2 Session File
==============

A session file is text with one event per line in time order. Times are in
nanoseconds from the release of the reset pin, which is 500 ns into the
simulation, and ``#`` starts a comment. Hexadecimal fields have no prefix.
Frames due while a receive clock is stopped are not sent, and a frame in
flight when the clock stops is cut off.

.. list-table:: Session events
   :header-rows: 1

   * - Event
     - Meaning
   * - ``clock <name> <ppm>``
     - frequency offset of ``rx0`` to ``rx3``, ``ref`` (the 25 MHz
       oscillator) or ``usb``, before the first frame
   * - ``config <addr> <data>``
     - register write through the bridge before traffic, in file order
   * - ``frame <line> <t> <bytes>``
     - Ethernet frame from the destination address to the frame check
       sequence, sent on the line from time t with preamble and SFD
   * - ``clock_stop <line> <t>``, ``clock_start <line> <t>``
     - receive clock of the line stops or restarts
   * - ``write <t> <addr> <data>``
     - register write through the bridge at time t
   * - ``read <t> <addr> <data|-|trace>``
     - register read; the value must match unless ``-``, and ``trace``
       leaves the value to the checker (Section 5)
   * - ``reset <domain> <t> <ns>``
     - soft reset of ``book``, ``sram``, ``tx``, ``rx0`` to ``rx3`` or
       ``usb`` for the duration
   * - ``pin <t> <delay> <ns>``
     - ``reset_n`` is pulled low for the duration, starting the delay after
       the next ``usb_clk`` edge from time t at which the FIFO chip hands
       over the seventh byte of a command (Section 2.2)
   * - ``parity <t> <engine> <slot> <tick>``
     - the stored parity of one level's SRAM word is inverted at time t
       (Section 2.1)
   * - ``end <t>``
     - the run stops at time t

Configuration writes are sent one after another once every domain is up,
and a timed ``write``, ``read`` or ``reset`` is sent when its time
comes, after the command in progress. A command with its response and
register access takes about 0.5 µs. The bridge model reports an error for a
timed command, or for the write that ends a reset, sent more than 1 µs after
its time, because the event would then fall outside the traffic that the
session places it in.

2.1 SRAM Parity Faults
----------------------

A ``parity`` event inverts the parity bit of byte 0 in the SRAM model's
word {engine, slot, tick} at time t, where the engine is 2 × segment + side
as in the trace. The data bits are kept, so every read of the word returns
the stored quantity with a parity error until a write of byte 0 replaces
the word. The SRAM model prints a note when it inverts the bit, at every
read of the word while the bit is inverted, and at the write that repairs
it. An event on a word that was never written is an error in a four-state
run.

The reference model tracks neither the window nor the best-level cache, so
it cannot find the read by itself. It takes the fault to be met by the
first level command (add, reduce or level refresh) of the fault's ladder
after time t, by the rules listed below.

.. list-table:: Read that meets a parity fault
   :header-rows: 1
   :widths: 40 25 35

   * - First level command of the ladder after the fault
     - Read taken
     - Effect in the model
   * - An add or reduce of the fault's tick, with that level occupied
     - the command's own SRAM read
     - The side is set stale and its refresh cancelled after the level and
       before refresh end, in the command's own step.
   * - A reduce or level refresh that empties another level, with the
       fault's level occupied
     - a refill read or a window fill that the command starts
     - The side is set stale and its refresh cancelled after the command,
       at the command's sequence point.
   * - Any other command, or a clear of the side before the first command
     - none
     - The session is refused.

Each fault that is met adds one to ``PARITY_ERRORS``, which an ``sram_clk``
reset clears. The fault must lie at least 10 µs from every level command of
its ladder, so that the last write has reached the SRAM before the bit is
inverted and the read comes after it. After a command that starts a refill
or fill, the segment must carry no other item for 10 µs, so that the error
is applied before the next item. The model refuses a session that breaks
either margin. The session must also make the read certain, because a
command that the model takes as the trigger may find the level in the
window or the cache and read nothing, and the run then fails.

The session ``sram_parity_errors`` meets one fault on each path, all on
segment 0. Each ladder is refreshed best level first, so the first level
places its window and the deep level is written to the SRAM only. The three
cases are listed below, with the reason that the design must read the
inverted word.

.. list-table:: Faults of ``sram_parity_errors``
   :header-rows: 1
   :widths: 12 24 14 50

   * - Path
     - Ladder
     - Trigger
     - Read of the inverted word
   * - message read
     - bid of slot 0, ticks 2000 to 1989 and tick 1000 (inverted)
     - reduce of tick 1000 by 200
     - Tick 1000 is the 13th level, beyond the cache of twelve, and outside
       the window of ticks 1617 to 2128, so the reduce reads the SRAM.
   * - refill read
     - ask of slot 1, ticks 2000 to 2011 and tick 3000 (inverted)
     - removal of tick 2004
     - The refill target is the one level beyond the cache, and it lies
       outside the window of ticks 1872 to 2383.
   * - window fill
     - bid of slot 2, ticks 2000, 1900 and 1550 (inverted)
     - removal of tick 2000
     - The best level moves by 100 ticks, so the recenter places the base
       at tick 1517 and the loader fetches every occupied tick from 1517 to
       1616.

After each trigger an add to another level of the side shows the side
stale, and ``ENG_STALE`` of its engine is read. ``PARITY_ERRORS`` is then
read back as 3. A refresh of each side clears its stale flag and rewrites
ticks 3000 and 1550, which only a read had met, and the reduce of the
message read has already rewritten tick 1000.

With ``python3 tb/run_session.py --only sram_parity_errors`` at 8d6e6ab the
SRAM model noted one read of each inverted word, 21.5, 21.7 and 21.8 µs
after its fault, and the run passed with 250 checks (248 with
``--grade 7``). The run fails on each of three faults planted by hand in a
copy of ``ladder_engine`` at that commit: a refill read error that sets no
parity flag, a fill error that sets none, and a command read error that is
dropped. Each is caught by the record published after the following add,
which shows the side fresh where the model has it stale, and by the
``ENG_STALE`` read. The session keeps its segment quiet after each refill or
fill, so an error that arrives while a command holds the ladder is not
exercised, nor is an error in bytes 1 to 3 or on a read served by
forwarding.

2.2 Reset Pin
-------------

A ``pin`` event places the reset pin against a bridge command, because the
bridge's own reset lasts only 16 ``usb_clk`` cycles (267 ns). The edge at
which the FIFO chip hands over a byte is the one with ``usb_rd_n`` and
``usb_rxf_n`` low, and the host model marks the one that empties its
queue, which is the seventh byte of the command. The command is normally
the ``reset usb`` write given at the same time. When ``reset_n`` rises
again the host model purges the FIFO chip in both directions, as the host
must after the reset pin. Configuration is not repeated, so a session that
reads publish or receive registers after the pin must write them again.

The reference model counts the pin as a reset of every domain from time t
until 1 µs plus the delay and the duration later. It also ends every soft
reset held at that time and clears ``SCRATCH``, because the pin returns
``SOFT_RESET`` and ``SCRATCH`` to zero. Each engine clears once for the
book and SRAM resets that the pin starts together.

``pin_self_reset`` writes 0x5EEDA067 to ``SCRATCH``, holds the publish
domain, sends the ``SOFT_RESET`` write of bridge bit 3 (0x0000000C) and
pulls the pin 2 µs long at one of six delays from 80 to 330 ns after its
seventh byte. It then expects ``SOFT_RESET`` and ``SCRATCH`` to read 0 and
``DOMAIN_UP`` to read 0xF7. Each round takes 100 µs, so every PHY reset
window after a pin closes before the next pin.

2.3 PHY Reset Length
--------------------

The testbench checks the PHY reset outputs (``feed_phy_reset_n[3:0]`` and
``pub_phy_reset_n``) after every rise of ``reset_n`` in every session. The
clock and reset plan holds them for 2,048 cycles of ``clk_25m`` after the
reference reset synchronizer lets go, and its three stages let go at the
third ``clk_25m`` edge after ``reset_n`` rises. The first edge comes up to
one period after ``reset_n``, so each output must rise between 2,050 and
2,051 periods after ``reset_n`` (82,000 to 82,040 ns at 25 MHz). The period
includes the session's ``ref`` offset. An output that rises outside this
window, rises without a release of ``reset_n``, or is still low when the
window closes is an error, and so is a session that ends first. A pin that
falls again before the window closes ends that measurement without error.

3 Trace File
============

The testbench writes one line per event. Times are in picoseconds, integers
are decimal, and ``rsp`` data and ``pub`` bytes are hexadecimal. A probe
line is written one clock after its event, so probe lines can be out of
time order by less than one cycle.

.. list-table:: Trace events
   :header-rows: 1

   * - Event
     - Meaning
   * - ``pub <t> <bytes>``
     - UDP payload of a published datagram whose Ethernet, IPv4 and UDP
       headers and frame check sequence the testbench accepted
   * - ``badpub <t> <reason>``
     - a publish frame the testbench rejected
   * - ``msg <line> <seq> <t>``
     - ``trace_msg`` of a receive line
   * - ``cmd <engine> <op> <seq_valid> <seq> <slot> <cycles> <t>``
     - ``trace_cmd`` of an engine, ``op`` as in ``eng_op_t``; a command
       with ``seq_valid`` 0 gives the applied sequence number in ``seq``
   * - ``commit <engine> <slot> <seq> <t>``
     - ``trace_commit`` of an engine, also for an ``OP_CLEAR``
   * - ``clear <engine> <applied_seq> <t>``
     - ``clear_all`` of an engine
   * - ``hold <engine> <cycles> <t>``
     - a command accepted at t after it waited ``cycles`` book cycles at
       the idle engine with ``cmd_ready`` low
   * - ``recenter <engine> <ladder> <cycles> <t>``
     - a recenter's base update at t, ``cycles`` book cycles after the
       accept of the command that caused it
   * - ``stall <engine> <ladder> <cycles> <t>``
     - a command of the ladder accepted at t after it waited ``cycles``
       book cycles with no stated cause (Section 7.2)
   * - ``fifo <line> <level> <t>``
     - the line FIFO's level reached a new highest value at t
   * - ``rsp <t> <status> <data>``
     - bridge response to a ``write`` or ``read``
   * - ``end <t>``
     - the run reached its end time

4 Placement
===========

The checker positions a table commit at the applied sequence number that
the trace gives. A clear after an ``sram_clk`` reset is placed after the
last command that its engine finished before the clear, and the clear's
applied sequence number must be that command's. A clear after a
``book_clk`` reset is placed by its time, because the reset flushes the
queues and the arbiter resynchronizes, and its applied sequence number
serves only as the sequence point of the empty stale records that follow.
Every other decision, including each gap, is computed by the reference
model from the session.

A parity error on a refill read or a window fill is placed after the
command that started it, at that command's sequence point. The engine
applies it only once no command holds the ladder, so a record of that
sequence point may show the side fresh or stale, and the model holds both
states there. Every record of a later sequence point must show the side
stale until its refresh. An error on a command's own read belongs to the
command, so every record of its sequence point must show the side stale.

A ``commit`` line belongs to the last ``cmd`` line of its engine at or
before its time. The engine traces both in the cycle that the command ends,
so they carry the same time, slot and sequence number, and a command has at
most one commit. A commit line that breaks any of these rules is a failure.
The commit of an ``OP_CLEAR`` carries the applied sequence number, which is
also the number of the message before it, and it stays with its own
command.

A message's latency runs from the ``msg`` line of the copy that the
reference model forwards to the commit of its own command, or to the end of
that command when the message changed no record. Commits of ``OP_CLEAR``
are never measured, in either histogram.

The copy is found by its line and by its restart epoch on that line, the
number of backward steps of the line's sequence numbers before it. The
epoch is counted alike on the model's received copies and on the trace's
``msg`` lines, so a number that comes back after a restart, or a copy that
a held line delivers and the arbiter drops, is never taken for the message.
A copy of the other line up to 100 ns earlier is taken instead, because the
two line crossings can reorder copies that close. A model copy traced after
the end of the command cannot be the one the design applied. The model has
then cut a frame at a receive clock stop or reset that the design kept, and
the last copy of the other line before the end is taken.

The engine's time for a command is its ``cycles`` plus the cycles of every
``hold`` line of that engine after the previous command and at or before
its end. The service count starts only at the accept, so a hold that keeps
the published levels complete shows only in the ``hold`` lines. The checker
reports the longest time of each engine over the commands that are not
behind a backlog (``max hold+service``) beside the longest ``cycles``
(``max service cycles``).

A command is behind a backlog when its message or gap marker is in the
recovery histogram (Section 7). Its hold is compared with the bound of the
specification, Section 7.5, for the ladders waiting, which are the ladders
of the engine's side that its level commands changed in the 2,000 book
cycles before the accept. The accept is the command's end less its
``cycles``. The ``backlog hold`` line of the report gives the number of
such commands and, for each engine, the longest hold with its bound and
its ladders (``41/55@3``). A command is queued when it was waiting as the
previous command of its engine ended. It is then taken in that END cycle,
or held from the cycle after it and taken one cycle after its hold, so its
accept less its hold and that cycle lies within half a book cycle of the
previous end.

5 Register Values
=================

The generator computes each read's value from the model with every table
commit and ``sram_clk`` clear placed by the time of its bridge command. The
design applies the write when the bridge has received the command and
crossed it to the domain, about 0.25 µs after the command starts and up to
1 µs later when it waits behind another command. In traffic, the messages
that land on either side of that point cannot be known in advance. The
generator therefore moves each timed table commit, and the ``sram_clk``
clear of each segment, to every item boundary within the timing margin
(5 µs) of its time, one at a time, and writes ``trace`` for every read
whose value changes.

The checker computes the value of a ``trace`` read from the model run with
the commits and clears where the trace places them (Section 4), and the
response must equal it. For every other read with a value, that model must
also give the session's value, so a placement outside the margin fails
instead of passing on the generator's assumption. A ``trace`` read for
which neither the trace nor the model gives a value fails.

``LATENCY_COUNT`` is always read as ``trace``. It must equal the number of
commits of commands with ``seq_valid`` 1 since the last ``book_clk`` reset
ended, counting those before the read command starts and allowing those up
to its response.

5.1 Timing Margin
-----------------

The margin bounds the time from a command's session time to the moment the
design applies it. The delays are listed below for grade 7, the slower
book clock.

.. list-table:: Command delay from its session time
   :header-rows: 1

   * - Part
     - Cycles
     - Delay
   * - Wait behind the command in progress, at most (the bridge model's
       error limit)
     -
     - 1.00 µs
   * - ``RXF#`` through the bridge's input registers, ``OE#``, ``RD#``,
       seven command bytes, decode and the request register
     - about 13 ``usb_clk``
     - 0.22 µs
   * - The target's two-flop synchronizer and strobe
     - 3 book
     - 0.04 µs
   * - Table commit at the next item boundary, or an ``sram_clk`` clear at
       the end of the command in service
     - 18 book
     - 0.22 µs
   * - Total, at most
     -
     - 1.48 µs

With no wait the write lands about 0.26 µs after its session time. In
``table_reload_live`` the commit's ``OP_CLEAR`` is traced 0.31 µs after the
command time, and in ``resets_each_domain`` the ``sram_clk`` clear 0.24 µs
after it (``make sim`` at 54d45d6 with the changes of this work). A window
of 5 µs on either side of the session time therefore holds every placement
with 3.5 µs to spare. A placement outside it fails, because every read with
a value is also checked against the model placed by the trace. The item
boundary assumes that the engine keeps its limit of 18 cycles a command.
Where it does not, the boundary moves by the excess, which the spare
covers. A command behind a backlog can take up to 55 cycles of hold and 18
of service (specification Section 7.5), 0.88 µs on grade 7.

5.2 Latency Monitor
-------------------

``LATENCY_MAX`` and the 64 ``LATENCY_HISTOGRAM`` bins are read as
``trace`` after the traffic has stopped. The monitor takes one sample for
every commit of a command with ``seq_valid`` 1 since the last ``book_clk``
reset ended, the same commits that ``LATENCY_COUNT`` counts. Commands that
changed no record have no sample, although they are in the trace's
histograms, and a recovery message has one, as the specification gives
for the on-chip monitor. In a session with no hole the
samples are therefore the main histogram's committed messages.

A sample is the number of book cycles from the message's stamp to its
commit. The stamp is the book time that the line's synchronizer held two
``rx_clk`` edges before the edge of the ``msg`` line, so the expected count
is the number of book edges in the span from the ``msg`` time less two
receive periods to the ``commit`` time. The periods are the nominal ones
corrected by the session's ``ref`` and line offsets in ppm. An edge within
100 ps of either end of the span may fall on either side, so such a sample
may take either count. The stamp is that of the copy the arbiter forwarded,
which the trace does not name. Any copy whose ``msg`` line lies within
100 ns of the first copy's is allowed, which holds when the lines are
skewed by more than the crossing jitter and no line reset flushes a copy.

Bin n counts the samples of n cycles, and bin 63 every sample of 63 cycles
or more. The counts are compared with the specification's bins, and
``LATENCY_MAX`` with the largest count in full, held at 32,767 as the
register is (``LATENCY_MAX_BITS`` of the checker, 15 bits). A stamp that
wraps therefore fails every read whose samples pass its range, as
``latency_readback_wrap`` did with the former 9-bit stamp. A
bin read must lie between the samples that can fall only in that bin and
those that can fall in it, and ``LATENCY_MAX`` between the lowest and the
highest largest count. When every bin is read, the bins together must hold
the samples one to a count. That holds exactly when their sum equals the
number of samples and no run of bins holds fewer counts than the samples
whose range lies inside it. A commit between a read's command and its
response leaves the read without a value, which fails.

6 Grades and Limits
===================

A session runs with the grade-8 clocks unless its options in
``tests/cases/sessions.txt`` hold ``LOB_GRADE=7``, or ``tb/run_session.py``
is given ``--grade 7``. Either sets the ``GRADE`` parameter of ``lob_top``
in the testbench, so the behavioural PLL gives a book clock of 83.33 MHz
and an ``sram_clk`` of 125 MHz, and the checker converts cycles at
83.33 MHz. With ``--grade 7`` every run is named with ``_g7`` appended. A
netlist run keeps the grade it was synthesized for.

The instrument count comes from ``--slots`` of ``tb/run_session.py``, 26
by default (``SLOTS_DEFAULT`` of the reference model). It sets the
``LOB_SLOTS`` define, which is the ``SLOTS`` parameter of ``lob_top`` in the
testbench, and it is passed to the generator and the checker, so the three
always agree. A run at another count is named with ``_s<slots>`` appended.
``make sim``, ``make sim-long`` and ``make icarus`` pass the Makefile's
``SLOTS``. The catalogue cannot set the count, and an option ``LOB_SLOTS``
in it is refused.

The count must lie from 24 to 31 (``SLOTS_MIN`` and ``SLOTS_MAX`` of the
reference model's formats), and ``tb/run_session.py`` and ``lobref``
refuse any other before they build or generate. The RTL elaborates without lint findings from 18 to
31 slots. At 32 the five-bit slot number is compared with ``SLOTS``
truncated to zero, so the decoder takes no table commit (``mixed_short``
at 32 slots on 1c9dfcd traced none of its 26 commits a segment). Below 24
the generator's sessions address slots that the build does not have. At 31
slots ``mixed_short``, ``sparse_all_ladders`` and ``engine_land_race_1``
pass at 86ad6da. Counts 25 and 27 to 30 have not been simulated.

Every run fails when the hold and service of a command that is not behind a
backlog exceeds the specification's 18 book cycles, when a command behind a
backlog is held beyond its bound or served in more than 18 cycles (Section
4), when a message of the main histogram exceeds 600 ns (Section 7), when a
recenter holds its own ladder for more than 5 µs or holds another ladder at
all, when a command waits with no stated cause, or when a line FIFO reaches
its full mark of 272 entries without a skew gap of the model (Section 7.2).

7 Latency
=========

The checker places every timed message in the main or the recovery
histogram by the budget queue of the specification, Section 12.2. An item
enters that queue at the ``msg`` line of its forwarded copy (Section 4),
and a gap marker at the time the model declares the gap, taken against the
next message's ``msg`` line so that the model's and the trace's MAC times
agree. The queue serves one item every 18 cycles of the book clock given to
the checker (``--book-mhz``, 93.75 MHz unless set). The ``cmd`` lines play
no part in the class.

A message of the main histogram above 600 ns is a failure of the run, on
every session, and so is a message of the recovery histogram above 600 ns
plus the time from its ``msg`` line to its start in the budget queue. A run whose checker prints no ``latency main`` or
``latency recovery`` line fails as well. The report lists both histograms,
the first 20 messages above the limit and one line for each backlog, as
described below.

.. list-table:: Backlog line of the report
   :header-rows: 1

   * - Field
     - Meaning
   * - ``at``
     - time the backlog was released, the ``msg`` line of the item that
       ended the hole or the time of the gap
   * - ``waiting``
     - messages in the recovery histogram that had left a MAC before the
       release
   * - ``drained in``
     - from the start of the releasing item's command to the end of the
       last command in the run of commands that were each queued at one
       engine (Section 4)
   * - ``budget``
     - from the release to the time the budget queue has served its last
       recovery item

7.1 Message Rates
-----------------

The checker prints three rates for each segment from the ``msg`` lines of
the line that carried the most messages in one millisecond. The rates are
listed below. They describe the stimulus and fail no run, because the
design's keeping up is judged by the latency, hold and FIFO limits.

.. list-table:: Rates of the report
   :header-rows: 1

   * - Figure
     - Measure
   * - ``sustained``
     - messages in the busiest 1 ms of the line, or over the whole run when
       it is shorter
   * - ``in a datagram``
     - the highest (n - 1) / (last - first) over the line's datagrams, where
       ``msg`` lines less than 400 ns apart belong to one datagram
   * - ``over the run``
     - messages from the line's first ``msg`` line to its last

Two messages of a datagram are 256 ns apart and the last and first
messages of two frames at least 656 ns, so the 400 ns rule finds the
datagrams without the session file.

7.2 Recenter Holds and Line FIFO Levels
---------------------------------------

A recenter holds its own ladder from the accept of the command that caused
it to the base update, which the ``recenter`` line gives in cycles. The
probe traces the base update from the engine's ``recenter`` term and the
ladder from the command register. A later wait is placed with the
recenter when it delays the next command of the same engine, that is when
the command before the waiting one is the recenter's own (the ``cmd`` line
one cycle after the ``recenter`` line). A wait of the same ladder adds to
the hold, and a wait of any other ladder is a hold of another ladder.

The ``stall`` probe counts the cycles in which a command waits at the idle
engine with ``cmd_ready`` low and none of its causes was present in the
cycle that formed ``cmd_ready``. The causes are a reset, a pending SRAM
loss, an urgent refill (``lad_urgent``, ``apply_urgent`` or
``urgent_after`` at the end of a level command) and a stage other than idle
or end. Such a wait has no stated cause in the specification, so it fails
the run also when no recenter precedes it. The refill holds stay in the
``hold`` lines and the service limit.

The report gives the number of recenters, the longest hold of its own
ladder in ns, the number of other ladders held and the number of waits with
no cause. The report file lists every recenter with its hold.

The line FIFO level (``line_level``) counts the entries, one for each
datagram header and one for each message, that the write side has made
visible in ``book_clk`` through the pointer synchronizer and that the
arbiter has not yet taken. The probe samples it
on every ``book_clk`` edge and traces each new highest value, so the last
``fifo`` line of a line is its high-water mark. A line that carried
messages and traced no level fails, and so does a level of 272 or more,
where the FIFO is full, unless the model gives its segment a skew gap or a
full FIFO.

8 Unit Testbenches
==================

The unit testbenches are listed in ``tb/unit/units.txt`` and run under
``make units``. Each one prints ``PASS`` as its last line, and any line
that begins with ``ERROR`` fails it.

8.1 A/B Arbiter
---------------

``ab_arbiter_tb`` drives the read sides of two line FIFOs with datagrams
whose messages carry fields derived from their sequence numbers, and
compares the segment stream with the sequence rules of the specification
(Section 9.1). Line B runs up to 60 cycles behind line A. The cases deliver
every datagram on both lines, lose datagrams on one line only, lose runs of
one to three datagrams on both lines, and hold line B down while line A
loses datagrams. Every message must come out once and in order with its
own fields, and every hole lost on both lines, or on the one live line,
must give one gap marker with its last missing number. ``FORWARDED``,
``DUPLICATES``, ``GAPS`` and ``SKEW_GAPS`` are read back after each case.

8.2 SRAM Controller
-------------------

``sram_ctrl_tb`` connects the controller to the SRAM model through the
board delays of the top-level testbench and drives the message and fill
ports of all four engines, each on 32 words of its own, with reads, posted
writes and fills under back pressure. A message read must return the
latest write accepted before it, and a fill read that write or a later
one. Responses must come in order with their tags and without a parity
error. A ``book_clk`` reset and an ``sram_clk`` reset are applied in
traffic, with requests offered from the first cycle after each. No port
may be ready during either reset, the ``sram_clk`` reset must give one
``sram_lost`` pulse to each engine, and the words are compared again once
they have been written after it. ``READS``, ``WRITES``, ``FILL_READS`` and
``PARITY_ERRORS`` are read back in ``sram_clk``.

The arbiter takes the occupancy flags of each message queue and the write
bit of its head from flip-flops (``rd_more_kept``, ``rd_more_taken`` and
``rd_head_top`` of ``sram_fifo``). The testbench reads the four queues
through hierarchical references and compares ``rd_more_kept`` with the
queue's combinational ``more_now``, and ``rd_more_taken`` with
``more_after_take``, in every ``sram_clk`` cycle, resets included. While
the queue holds a head, ``rd_head_top`` is compared with the write bit of
the head entry (``entry_now``), which is not settled before that. Any
mismatch fails the run, and so does a queue that was never compared with a
head present. With seed 3 each queue is compared in 17,227 cycles, of which
15,891 to 15,924 hold a head (``python3 tb/unit/run_units.py --only
sram_ctrl`` at 51d81f9 with the testbench changes of this section). The
check fails on each of three faults planted by hand in ``sram_fifo``:
``more_kept_late`` compared from ``write_in_read`` instead of
``write_meta``, ``more_taken_late`` that ignores the take, and
``rd_head_top`` taken from the next lower bit.

8.3 SRAM Bus Turnaround
-----------------------

The SRAM model checks the bus turnaround. A read on the address edge after a write,
or a write on the edge after a read, is an error, because one deselect
cycle must separate them. In every cycle in which the model drives DQ, for
its data or its hold time, the bus is probed eight times for a drive by
the controller, and any drive is an error. Each error counts against the
run. The check is on in every session and unit run, and
``+sram_turnaround=0`` turns it off.

8.4 Ladder Engine Request Port
------------------------------

``ladder_engine_tb`` checks the message request port of both engines in
every ``book_clk`` cycle outside reset. The engine drives ``m_addr``,
``m_tag`` and ``m_write`` from its request register, and only ``m_valid``
of a command's read comes from its decision logic (``read_now``). The rules
are listed below.

.. list-table:: Request port rules
   :header-rows: 1

   * - Rule
     - Condition
   * - Command read
     - A read with tag 0, and every request presented with ``read_now``,
       must be a read with tag 0 of the slot and tick of the command in
       service, taken from the testbench's own list of accepted commands.
   * - Write without a request
     - ``m_write`` must be low in every cycle in which ``m_valid`` is low.
   * - Waiting request
     - A request presented while ``m_ready`` is low must be presented in
       the next cycle with the same write bit, address, tag and write data,
       unless ``sram_lost``, the engine's ``clear_now`` or a reset drops it.
       A refill read loaded over a waiting request, or a request withdrawn
       before it is taken, fails this rule.

The case ``refill_port_wait`` removes the best level of two ladders of 24
levels, 150 ticks apart, 20 times each, while ``m_ready`` is high in 40 %
of the cycles, so refill reads of levels outside the window wait on the
port. The run fails when an engine has checked no command read, no waiting
request or no waiting refill read. With seed 7 the engines check 1,842 and
1,655 command reads and 570 and 722 waiting cycles, of which 18 and 56 hold
a refill read (``python3 tb/unit/run_units.py --only ladder_engine`` at
51d81f9 with the testbench changes of this section).

The rules fail on faults planted by hand in ``ladder_engine``. A refill
allowed to load while the register holds a waiting request, and a refill
turn without the ``!held_valid`` term, fail the waiting-request rule. A
command address taken from the ``cmd`` input instead of ``cmd_r``, and a
``read_now`` without the ``cmd_loaded`` term, fail the command-read rule.
A preload made only in COMPARE is caught by the testbench's stuck-engine
check instead, because the command then waits in ISSUE with no read.

8.5 Ladder Engine Landing Register Races
----------------------------------------

A two-ladder case with a refill race line (``tests/cases/engine_ladder_cases.txt``
and ``tests/cases/engine_land_cases.txt``) runs with the refill read of the
raced ladder's target held in the testbench's SRAM responder. Ladder 0 is
the slot of the repetition and ladder 1 the slot ten above it. The raced
step is sent only when the held response is queued, the landing register
holds ladder 0's target and the search holds ladder 1's. In the END cycle of
the raced command the engine must react to a refill (``rf_abort`` or
``rf_gone``) with the landing register and the search still in that state,
as read from ``land_valid``, ``land_ladder``, ``land_tick``, ``active`` and
``ladder`` of ``eng_refill``. A run in which either state is missing fails.
The response is released once the step after the raced one has ended, or
the step before a ``release`` line, and the removals that follow bring any
target that survived into the published ten, where the reference judges
it.

The cases are listed below. Each runs in two passes with 0 to its spacing
of filler messages ahead of the raced step.

.. list-table:: Landing register race cases
   :header-rows: 1

   * - Case
     - Raced step on ladder 0
     - Response released after
     - Runs
   * - ``engine_land_race_1``
     - level refresh of the landing target from 5 to 8
     - the next removal of the best level
     - 18
   * - ``land_race_emptied``
     - level refresh of the landing target to 0
     - the next removal of the best level
     - 10
   * - ``land_race_cleared``
     - refresh begin, followed by ten levels
     - the tenth level
     - 10

The unit ``ladder_engine_land_races`` runs the three cases alone in about
1 s after the power-up case, and ``ladder_engine`` runs them with the other
model cases. The results are listed below, from ``python3
tb/unit/run_units.py --only ladder_engine ladder_engine_land_races`` at
d32225d, and with planted fault 18 (the command's ladder compared with the
search's ladder register in ``eng_refill``) through ``--rtl-root``.

.. list-table:: Landing register race results
   :header-rows: 1

   * - Case
     - Race point reached
     - Errors
     - Errors with fault 18
   * - ``engine_land_race_1``
     - 18 of 18
     - 0
     - 27, 1400:8 published with a stale 1400:5 after it
   * - ``land_race_emptied``
     - 10 of 10
     - 0
     - 19, the emptied 1400 published with 5
   * - ``land_race_cleared``
     - 10 of 10
     - 0
     - 19, 1400 of the cleared book published with 5

With the hold taken out of a copy of the testbench, every run of the three
cases failed both race point checks. The top-level session
``engine_land_race_1`` places its raced step with filler messages only,
because the session generator has no control of single SRAM responses.

8.6 Publisher Record FIFO
-------------------------

``publisher_tb`` reads the write and read pointers of the publish FIFO
(``write_ptr`` and ``read_ptr`` of ``pub_fifo``) through hierarchical
references in every ``book_clk`` cycle outside a book reset. Neither passes
a synchronizer here, so their difference is the exact number of records
that ``tx_clk`` still holds. A record word written while that number is 16
fails the run, and so does a run in which the FIFO never has its last free
slot written. With the default seed 5 the FIFO fills all 16 slots
(``python3 tb/unit/run_units.py --only publisher`` at b092803). The faults
that the check was seen to catch are given in "Unit Interfaces of the
Depth-of-Book Design", Section 2.5.2.

8.7 USB Bridge Resets
---------------------

The bridge testbench drives the reset pin and the bridge's own pin input
(``usb_pin_rst``) through synchronizers of its own. Its last case pulls the
pin for 60 ``usb_clk`` cycles (1 µs) during a self reset. Each round writes
0x5EEDA067 to ``SCRATCH``, holds the publish domain, sends the
``SOFT_RESET`` write 0x0000000C and pulls the pin 5, 8, 11, 14, 17 or 20
cycles after the command's last byte, about 83 to 333 ns into the 16-cycle
self reset. ``SOFT_RESET`` and ``SCRATCH`` must then read 0. The case runs
last because the pin resets every target.

``usb_bridge_random_2`` and ``usb_bridge_random_4`` run the same testbench
from randomized power-up values (``+verilator+rand+reset+2`` with seeds 2
and 4). ``reset_n`` is low from time 0 without an edge, so the reset
synchronizers take hold only at their first clock edge, and a register with
no power-up value can act before then. The first case reads ``SCRATCH`` and
``SOFT_RESET`` after power-up and expects 0. The bus turnaround monitor
ignores driver changes at time 0, which are initial values and not
handovers.

8.8 Snapshot Reader Sample Cycle
--------------------------------

The reader keeps a side's sample only when no commit of its slot was made
in the sample cycle or the three before, and the engine is not clearing its
ladders in the sample cycle ("Depth-of-Book Appliance Interface
Specification", Section 7.7). Two cases of ``publisher_tb`` place an
engine's op in exactly that cycle. At 1 ps after a rising edge, the
cycle is a sample cycle when ``state`` of ``pub_reader`` is ``S_ISSUE``
and ``engine_conflict`` of its engine is low. An op staged then is driven
from the falling edge, so it lands in the same cycle. Each trial first
commits the other side of the instrument to make it dirty, then waits for
the sample cycle of the target side.

``commit_in_sample_cycle`` lands a commit of the held slot on every engine
and slots 0, 6, 13 and 25, four times each. Every such commit advances the
sequence number and changes the record, so a kept sample shows the old
record at a new sequence point. ``clear_in_sample_cycle`` first commits the
target side with levels and its stale flag cleared, waits for it to be
published, and then lands ``clear_all`` on slots 2, 11 and 24 of every
engine, twice each. The engine raises stale in the cycle of the clear, so a
kept sample is wrong only when the side was fresh and held levels before
it. A trial counts as landed when the port shows the op while the reader is
still in the sample cycle and the next edge takes the reader into
``S_READ``. The testbench also counts the reader's returns from ``S_READ``
to ``S_ISSUE``. A case fails when no trial landed, the commit case also
when the reader never returned, and either case when the side's latest
version is not published after the trial.

The results are listed below, from ``python3 tb/unit/run_units.py --only
publisher`` at 333f5c2 with seed 5, and through ``--rtl-root`` with two
faults planted in copies of ``pub_reader``. Fault A removes the whole late
drop (``if (step == 4'd1 && late_conflict)`` made ``if (1'b0)``). Fault B
removes only the clear term (``engine_late[e]`` made
``commit_history[e*3]``).

.. list-table:: Sample cycle results
   :header-rows: 1

   * - Case
     - Landed
     - Returns to S_ISSUE
     - Errors
     - Errors with fault A
     - Errors with fault B
   * - ``commit_in_sample_cycle``
     - 64 of 64
     - 64
     - 0
     - 65
     - 0
   * - ``clear_in_sample_cycle``
     - 24 of 24, all fresh
     - 24
     - 0
     - 24
     - 24

With fault A, 64 of the commit case's errors are records shown at a
sequence point that never held them, and the 65th is the missing return to
``S_ISSUE``. The same fault also failed ``random_traffic`` (1 error),
``table_commits_against_reader`` (6) and ``clear_all_publishes_empty_stale``
(1), while ``commit_racing_reader`` passed. With fault B every error is a
side shown with its old levels and the stale flag set, and no other case
of the testbench failed. Seeds 11 and 23 pass on the unchanged reader with
the same counts. Two faults planted in copies of the testbench were also
caught: staging the op one cycle late left no trial landed and failed both
cases, and a wrong value for ``S_ISSUE`` failed the run from power-up.

9 Line Coverage
===============

``make coverage`` measures the line coverage of the RTL with Verilator. The
top-level testbench is built with ``--coverage-line`` in ``build/tb_cov``
and runs every short session of the catalogue, and each unit testbench that
runs under Verilator is built the same way in ``build/unit_cov``. The
coverage files of all runs are merged with ``verilator_coverage``, and the
table ``build/coverage/coverage.txt`` gives for every file under ``rtl/`` its
coverable lines, the lines hit and the percentage, with the total. Annotated
sources are written to ``build/coverage/annotated`` and the missed line
numbers to ``build/coverage/uncovered.txt``.

A line is coverable when Verilator places a line coverage point on it in
the behavioural build (``LOB_BEHAVIOURAL``, grade 8, 26 slots). The ECP5
primitive branches of the ``ifdef`` blocks, generate branches that these
parameters do not elaborate, packages and files that hold only continuous
assignments and instances have no point and count neither way. A line is
hit when a point that covers it counted at least once in any run. The
Icarus unit testbench ``line_fifo_icarus`` is not counted. The sessions and
unit testbenches run at the default count of 26 slots, whatever ``SLOTS``
is given to ``make coverage`` or ``make release``, because
``flow/coverage.py`` passes no ``--slots``.

The gate fails when any of the following holds:

* the total is below 90 % (``--threshold`` sets another figure),
* a short session or a Verilator unit testbench left no coverage file,
* a session or unit testbench failed,
* ``verilator_coverage`` failed, or a line of its output cannot be parsed.

``flow/coverage.py --skip-run`` merges the files of the last run again, and
``--no-units`` counts the top-level sessions alone.

10 Netlist Simulation
=====================

``make netlist-sim`` simulates the synthesized netlist of ``make synth`` on
the session ``mixed_short``. ``flow/netlist.tcl`` reads the netlist in JSON
and writes it as Verilog to ``lob_top_netlist.v`` in the synthesis folder
of its grade and slot count (``build/synth/g8_s26`` by default). The
testbench is built with ``LOB_NETLIST``, which leaves out ``tb_probes``
because the flattened netlist keeps none of the probe signals. The checker
needs the probe lines, so the session is first run on the RTL and checked
against the reference model as in ``make sim``. The netlist run passes when
it ends without an error and its ``pub``, ``badpub``, ``rsp`` and ``end``
lines equal those of the RTL run, times included. The RTL run is built
with the netlist's grade and slot count (``GRADE`` and ``SLOTS`` of
``make netlist-sim``, passed as ``--grade`` and ``--slots``). ``make
release`` runs the test on grade 8 at its own ``SLOTS``, 26 by default.

The netlist model is compiled without optimization, because GCC did not
finish the netlist's evaluation code at ``-Os`` within an hour. With
``make netlist-sim`` on commit 54d45d6 with the changes of this work, the
netlist build took 675 s and the session 317 s of simulation.

The cells of the netlist are simulated from the models listed below. The
files of the Yosys data directory are read where they are installed.

.. list-table:: Netlist cell models
   :header-rows: 1

   * - Cell
     - Model
   * - ``LUT4``, ``TRELLIS_FF``, ``TRELLIS_DPR16X4``, ``CCU2C``
     - ``ecp5/common_sim.vh`` and ``ecp5/ccu2c_sim.vh`` of the Yosys data
       directory
   * - ``$_TBUF_``
     - ``simcells.v`` of the Yosys data directory
   * - ``TRELLIS_IO``
     - replaced by ``flow/netlist_pads.v`` with the tristate assignment
       that the Yosys model describes, because Verilator rejects that
       model's test of ``T`` against ``z``
   * - ``DP16KD``
     - ``tb/models/ecp5_cells.sv``, because ``cells_sim.v`` declares the
       cell as a black box
   * - ``MULT18X18D``
     - ``tb/models/ecp5_cells.sv``, unregistered multiplier only
   * - ``IDDRX1F``, ``ODDRX1F``
     - ``tb/models/ecp5_cells.sv``, the behavioural I/O registers of
       ``rgmii_rx`` and ``rgmii_tx``
   * - ``EHXPLLL``
     - ``tb/models/ecp5_cells.sv``, one ``pll_behavioural`` an output
   * - ``DELAYG``
     - ``tb/models/ecp5_cells.sv``, a wire, as in the behavioural build

The DP16KD model follows the port semantics that the Yosys ECP5 block RAM
mapping assumes. With ``RESETMODE`` ``SYNC`` an asserted ``RSTA`` or
``RSTB`` clears that port's read latch at the clock edge whatever its
clock enable, and with ``ASYNC`` it clears the latch at once. The window
RAMs of the engines rely on the synchronous form to deselect the ladders of
a group that is not read, so a model that ignored the reset would OR the
words of every group into the read data. ``WRITEMODE`` ``NORMAL`` keeps the
latch on a write, ``WRITETHROUGH`` loads the new word and
``READBEFOREWRITE`` the old one. Data widths of 9, 18 and 36 bits and the
output register (``REGMODE`` ``OUTREG``) are modelled. A write and a read of
one word through the two ports at one clock edge return the old word, where
the device does not define the result. A width, feedback path or register
mode that is not modelled, and a write into a port held in reset, stop the
simulation.

The EHXPLLL model runs each output at the reference frequency times
``CLKFB_DIV * CLKOP_DIV / (CLKI_DIV * DIV)`` and delays it by its
``CPHASE`` and ``FPHASE`` steps of the VCO beyond those of ``CLKOP``, which
the feedback aligns with the reference. This reproduces the clocks of the
behavioural build. Lock, phase steps and the dynamic controls are not
modelled.

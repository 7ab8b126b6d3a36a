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
   * - ``end <t>``
     - the run stops at time t

Configuration writes are sent one after another once every domain is up,
and a timed ``write``, ``read`` or ``reset`` is sent when its time
comes, after the command in progress. A command with its response and
register access takes about 0.5 µs. The bridge model reports an error for a
timed command, or for the write that ends a reset, sent more than 1 µs after
its time, because the event would then fall outside the traffic that the
session places it in.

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

A ``commit`` line belongs to the last ``cmd`` line of its engine at or
before its time. The engine traces both in the cycle that the command ends,
so they carry the same time, slot and sequence number, and a command has at
most one commit. A commit line that breaks any of these rules is a failure.
The commit of an ``OP_CLEAR`` carries the applied sequence number, which is
also the number of the message before it, and it stays with its own
command.

A message's latency runs from its first ``msg`` line to the commit of its
own command, or to the end of that command when the message changed no
record. Commits of ``OP_CLEAR`` are never measured, in either histogram.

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

6 Unit Testbenches
==================

The unit testbenches are listed in ``tb/unit/units.txt`` and run under
``make units``. Each one prints ``PASS`` as its last line, and any line
that begins with ``ERROR`` fails it.

6.1 A/B Arbiter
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

6.2 SRAM Controller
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

6.3 SRAM Bus Turnaround
-----------------------

The SRAM model checks the bus turnaround when the plusarg
``+sram_turnaround=1`` is given. A read on the address edge after a write,
or a write on the edge after a read, is an error, because one deselect
cycle must separate them. In every cycle in which the model drives DQ, for
its data or its hold time, the bus is probed eight times for a drive by
the controller, and any drive is an error. Each error counts against the
run. The check is off by default, and the unit list keeps
``sram_ctrl_turnaround`` as a listed miss, because the controller still
turns the bus around with no idle cycle. A top-level session takes the
plusarg in the options column of ``tests/cases/sessions.txt``.

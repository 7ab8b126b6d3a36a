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

6 Line Coverage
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
the behavioural build (``LOB_BEHAVIOURAL``, grade 8, 24 slots). The ECP5
primitive branches of the ``ifdef`` blocks, generate branches that these
parameters do not elaborate, packages and files that hold only continuous
assignments and instances have no point and count neither way. A line is
hit when a point that covers it counted at least once in any run. The
Icarus unit testbench ``line_fifo_icarus`` is not counted.

The gate fails when any of the following holds:

* the total is below 90 % (``--threshold`` sets another figure),
* a short session or a Verilator unit testbench left no coverage file,
* a session or unit testbench failed,
* ``verilator_coverage`` failed, or a line of its output cannot be parsed.

``flow/coverage.py --skip-run`` merges the files of the last run again, and
``--no-units`` counts the top-level sessions alone.

7 Netlist Simulation
====================

``make netlist-sim`` simulates the synthesized netlist of ``make synth`` on
the session ``mixed_short``. ``flow/netlist.tcl`` reads the netlist in JSON
and writes it as Verilog to ``build/synth/g8_s24/lob_top_netlist.v``. The
testbench is built with ``LOB_NETLIST``, which leaves out ``tb_probes``
because the flattened netlist keeps none of the probe signals. The checker
needs the probe lines, so the session is first run on the RTL and checked
against the reference model as in ``make sim``. The netlist run passes when
it ends without an error and its ``pub``, ``badpub``, ``rsp`` and ``end``
lines equal those of the RTL run, times included. Only grade 8 with 24
slots is supported, because the RTL run uses the testbench's default
parameters.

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

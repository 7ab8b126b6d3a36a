==============================
SRAM Interface Timing Budget
==============================

1 Design
========

The SRAM controller drives a 512K x 36 pipelined no-turnaround synchronous
SRAM at 3.3 V from the right-side banks 2 and 3. It issues one access per
``sram_clk`` cycle at 125 MHz on both grades. Every address and control
output, every data output, every data output enable and every data input is
registered in the I/O cell of its pin, clocked by ``sram_clk``, so its delay
to or from the pad is fixed by the cell and not by placement. The SRAM clock
is ``sram_capture_clk`` forwarded through an ODDRX1F with D0 low and D1 high,
so it rises on the falling edge of ``sram_capture_clk``. With the PLL
wrappers as generated, ``sram_capture_clk`` lags ``sram_clk`` by 67.5 degrees
(1.5 ns) on grade 8, the SRAM clock rises 5.5 ns after ``sram_clk``, and
every output changes 2.5 ns after an SRAM clock edge. On grade 7 the phase is
63 degrees (1.4 ns), and the outputs change 2.6 ns after an SRAM clock edge.

The DQ pads are instantiated as BB cells, so that each pin's active-low
enable register drives the pad's T input with no inverter and is packed into
the I/O cell beside the pin's data output and input registers. The three
registers of a pin share the cell's reset, so all of them are reset by
``rst_sram``. A tristate written in RTL would leave an inverter in front of T
and keep the enable register in the fabric.

No fabric path connects ``sram_clk`` and ``sram_capture_clk``. The ODDRX1F
has constant data inputs, so the relation between the two clocks is fixed by
the PLL and enters only the pin budget below. Both clocks come from one VCO,
with divider 6 at 750 MHz on grade 8 and 5 at 625 MHz on grade 7, and the
phase of ``sram_capture_clk`` is set in steps of 1/8 VCO period (0.167 ns and
0.2 ns).

2 Access Timing
===============

The access pipeline is listed below in ``sram_clk`` cycles, counted from the
edge at which the address leaves the I/O cell (edge c). SRAM edge n is the
SRAM clock edge that takes the address.

.. list-table:: Access pipeline
   :header-rows: 1

   * - Event
     - FPGA edge
     - SRAM edge
   * - grant registered, from the queue heads one cycle earlier
     - c - 1
     -
   * - address and control leave the I/O cells
     - c
     - n, 6.0 ns later
   * - write data leaves the I/O cells with its enable
     - c + 2
     - n + 2 takes the write data
   * - read data driven by the SRAM, valid at SRAM edge n + 2
     -
     - n + 1 to n + 2
   * - read data taken by the input registers
     - c + 3
     -
   * - response written into its crossing
     - c + 4
     -

The SRAM stores a write when its data arrives at edge n + 2 and reads its
array at the edge that takes a read's address. A read whose address is taken
at edge n + 1 or n + 2 after a write to the same word at edge n therefore
misses the write. The controller returns the data of the younger such write
for both distances and relies on no forwarding inside the device. A read at
edge n + 3 or later finds the word in the array. Fill reads are forwarded in
the same way, because the fill barrier orders a fill only after the issue of
an earlier write, not after its storage.

3 Assumed Figures
=================

The SRAM figures are the specification's assumed values for a 200 MHz speed
bin. They are listed below because every margin in this document depends on
them.

.. list-table:: SRAM, assumed
   :header-rows: 1

   * - Parameter
     - Symbol
     - Value
   * - Clock to output valid
     - tCO
     - 3.1 ns, assumed
   * - Output hold from clock
     - tOH
     - 1.0 ns, assumed
   * - Clock to output low-Z
     - tCLZ
     - 1.0 ns minimum, assumed
   * - Clock to output high-Z
     - tCHZ
     - 3.0 ns maximum, assumed
   * - Address, control and data setup
     - tSU
     - 1.4 ns, assumed
   * - Address, control and data hold
     - tH
     - 0.4 ns, assumed

The nextpnr timing model of the ECP5 does not include the pad buffers. The
buffer and register figures are therefore assumed for LVCMOS33 at 8 mA
without input delay, and the fabric figures come from the routed timing
harness. They are listed below.

.. list-table:: ECP5 I/O figures
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - I/O register or ODDRX1F clock to pad
     - 2.2 ns to 3.8 ns
     - assumed
   * - skew between two such outputs in banks 2 and 3
     - 0.4 ns
     - assumed
   * - pad to input register
     - 0.5 ns to 1.5 ns
     - assumed
   * - input register setup and hold
     - 0.2 ns and 0.3 ns
     - assumed
   * - falling edge of ``sram_capture_clk`` against its nominal place,
       duty cycle and phase error
     - 0.2 ns
     - assumed
   * - input register clock to output
     - 0.50 ns
     - nextpnr
   * - output enable register to pad driving or released, as an output
       change
     - 2.2 ns to 3.8 ns
     - assumed

The board figures are assumed for traces of 45 mm to 90 mm at 6.7 ps/mm.
They are listed below.

.. list-table:: Board, assumed
   :header-rows: 1

   * - Figure
     - Value
   * - trace delay, each way
     - 0.3 ns to 0.6 ns, assumed
   * - clock trace against address and data traces
     - 0.1 ns, assumed

The round trip R from an I/O register's clock to the input register's pad
input, through the SRAM's clock pin and back on DQ, is the sum of the output
clock to pad, two traces and the pad to input register. It lies between
R min = 3.3 ns and R max = 6.5 ns.

4 Output Budget
===============

The forwarded clock and the outputs leave identical I/O cells on the same
clock tree, so their clock to pad delays cancel and only their skew enters.
An output changes θ = 8.0 ns - φ after an SRAM edge, where φ is the delay
of the SRAM clock behind ``sram_clk`` (5.5 ns at 67.5 degrees). The budget at
the SRAM pins is listed below.

.. list-table:: Output budget at 67.5 degrees
   :header-rows: 1

   * - Item
     - Setup (ns)
     - Hold (ns)
   * - window after or before the SRAM edge
     - 5.5
     - 2.5
   * - output skew
     - -0.4
     - -0.4
   * - capture clock edge error
     - -0.2
     - -0.2
   * - clock trace against data trace
     - -0.1
     - -0.1
   * - SRAM requirement
     - -1.4
     - -0.4
   * - Margin
     - 3.4
     - 1.4

5 Read Capture
==============

The SRAM drives read data from tCO after edge n + 1 and holds it until tOH
after edge n + 2. At the input register, in ``sram_clk`` time from the
address edge c at 0, the data is valid from 8.0 + φ + R + tCO to
16.0 + φ + R + tOH, a window of 5.9 ns. The input register samples it at
edge c + 3, 24.0 ns. The margins are derived below.

::

    setup margin = 24.0 - (8.0 + φ + R max + tCO) - 0.2 setup - 0.2 edge error
    hold margin  = (16.0 + φ + R min + tOH) - 24.0 - 0.3 hold - 0.2 edge error

With the assumed figures the read setup margin is 6.0 ns - φ and the read
hold margin is φ - 4.2 ns, and the output margins of Section 4 are
φ - 2.1 ns and 6.9 ns - φ. At 90 degrees the read has no setup margin at the
slow corner. An earlier phase moves the SRAM clock, and with it the read
window, earlier against the sampling edge, and it moves the outputs later
after the SRAM edge. The margins against the phase are listed below, with the
bus turnaround overlaps of Section 6, which grow as the phase falls.

.. list-table:: Margins against the phase of ``sram_capture_clk``
   :header-rows: 1

   * - Phase
     - φ
     - Output setup
     - Output hold
     - Read setup
     - Read hold
     - Write then read overlap
     - Read then write overlap
   * - 45 degrees (1.0 ns)
     - 5.0 ns
     - 2.9 ns
     - 1.9 ns
     - 1.0 ns
     - 0.8 ns
     - 2.0 ns
     - none
   * - 52.5 degrees (1.17 ns)
     - 5.17 ns
     - 3.07 ns
     - 1.73 ns
     - 0.83 ns
     - 0.97 ns
     - 1.83 ns
     - 0.17 ns
   * - 63 degrees (1.4 ns), grade 7
     - 5.4 ns
     - 3.3 ns
     - 1.5 ns
     - 0.6 ns
     - 1.2 ns
     - 1.6 ns
     - 0.4 ns
   * - 67.5 degrees (1.5 ns), grade 8
     - 5.5 ns
     - 3.4 ns
     - 1.4 ns
     - 0.5 ns
     - 1.3 ns
     - 1.5 ns
     - 0.5 ns
   * - 90 degrees (2.0 ns)
     - 6.0 ns
     - 3.9 ns
     - 0.9 ns
     - 0.0 ns
     - 1.8 ns
     - 1.0 ns
     - 1.0 ns

The read margins are equal at φ = 5.1 ns (49.5 degrees), 0.9 ns each, but
that phase adds 0.4 ns of contention on every write followed by a read. The
phase is set to 67.5 degrees on grade 8, 9 steps of its VCO, which leaves at
least 0.5 ns on every edge while a write followed by a read overlaps by
1.5 ns. Each earlier step adds 0.17 ns to both the read setup margin and that
overlap. On grade 7 the nearest steps are 63 and 72 degrees (1.4 ns and
1.6 ns), which give read setup margins of 0.6 ns and 0.4 ns, so grade 7 uses
63 degrees, 7 steps of its VCO. The figures must be replaced by those of the
fitted parts and the board, and the phase chosen again from this table.

The same check was run in simulation with the controller's pipeline, a
pipelined SRAM model with the figures of Section 3 and transport delays for
the board. It passed at R = 3.3 ns and R = 6.5 ns at both 67.5 and 90
degrees, and it failed, as it must, at R = 7.9 ns and at R = 0.8 ns. The
simulation has no input register setup and no edge error, so it shows the
window and the cycle alignment, and the margins come from the table above.

6 Bus Turnaround
================

The controller issues reads and writes back to back with no idle cycle. A
write followed by a read needs the FPGA to release DQ after tH and before the
SRAM drives at tCLZ, both counted from the same SRAM edge. That window is
0.6 ns wide and no single clock phase meets it. A read followed by a write
needs the FPGA to drive no earlier than tCHZ. The enable leaves the I/O cell
with the data, so the FPGA starts and stops driving θ after an SRAM edge. The
overlaps at the SRAM pins on grade 8 are listed below.

.. list-table:: Turnaround overlap at 67.5 degrees
   :header-rows: 1

   * - Sequence
     - FPGA drive ends or starts
     - SRAM drive starts or ends
     - Overlap
   * - write then read
     - 2.5 ns
     - 1.0 ns
     - 1.5 ns
   * - read then write
     - 2.5 ns
     - 3.0 ns
     - 0.5 ns

With the enable register in the fabric the write followed by a read
overlapped by 3.0 ns at 90 degrees, because the enable path added up to
2.0 ns, and a read followed by a write had none. On grade 7 the overlaps are
1.6 ns and 0.4 ns. Both are contention between two 3.3 V drivers at a change
of bus direction. Only an idle cycle between the two accesses removes them,
and the controller does not insert one. The write data of a write that
follows a read reaches the pins together with its enable, so the output
budget of Section 4 applies to it.

7 Clocks
========

The unit was placed and routed out of context with its pins in I/O cells at
their bank 2 and 3 sites, with ``sram_clk`` and ``sram_capture_clk``
constrained to 166 MHz and ``book_clk`` to 125 MHz. The results are listed
below.

.. list-table:: Maximum frequency, three seeds
   :header-rows: 1

   * - Grade
     - ``sram_clk``
     - ``book_clk``
   * - 8
     - 170.7 MHz to 179.6 MHz
     - 150.9 MHz to 155.8 MHz
   * - 7
     - 147.3 MHz to 152.2 MHz
     - 123.3 MHz to 132.6 MHz

Every path of the crossings between ``book_clk`` and ``sram_clk`` starts at a
register. The longest is 1.32 ns from ``book_clk`` to ``sram_clk`` and
1.61 ns from ``sram_clk`` to ``book_clk``, below the 8.0 ns of one
``sram_clk`` period. Placed with the top level's tristate and the pin
constraints of the device, the unit meets ``sram_clk`` at 154 MHz and
``book_clk`` at 139 MHz on grade 8. These figures were taken with the
enable registers in the fabric and the capture clock at 90 degrees, and they
were not repeated after either change.

8 Resets
========

While ``rst_sram`` is asserted, CE#, WE# and OE# are high, DQ is released and
ZZ is low. The address holds zero, the data output registers hold ones and
the data input registers hold zero. The pin registers reset asynchronously,
so the first SRAM edge after the assertion can see a setup or hold violation
on CE# or WE#, and a write in progress is cut. The array is not trusted after
an ``sram_clk`` reset in any case. A ``book_clk`` reset alone stops the issue
of new accesses and lets the accesses already on the pins complete, so it
never cuts a write.

9 Round Trip
============

The round trip of a message read runs from the ``book_clk`` edge that accepts
the request to the ``book_clk`` edge at which the engine takes the response.
It was measured in simulation with the clocks in the PLL's fixed relation,
over ten offsets between the two clocks, with no other traffic. The results
are listed below.

.. list-table:: Round trip of a message read
   :header-rows: 1

   * - Book clock
     - Round trip
     - Time
     - One synchronizer a cycle late
   * - 93.75 MHz (grade 8)
     - 8 book cycles
     - 85.3 ns
     - 9 book cycles
   * - 78.125 MHz (grade 7)
     - 7 book cycles
     - 89.6 ns
     - 8 book cycles

The round trip consists of two synchronizer stages into ``sram_clk``, the
registered grant, the address cycle, three cycles to the input registers, the
write into the response crossing and two synchronizer stages into
``book_clk``. The engine's 18 book cycles for an SRAM-path message include
this round trip. Contention for the SRAM adds one ``sram_clk`` cycle for each
access that the arbiter takes ahead of the read.

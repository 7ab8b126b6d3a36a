=====================================
RGMII and USB Bridge Timing Budgets
=====================================

1 Design
========

Three interfaces besides the SRAM carry timing at their pins. Each feed
line receives RGMII at 125 MHz through IDDRX1F cells on its own RXC, the
publish port transmits RGMII through ODDRX1F cells with a forwarded TXC,
and the USB FIFO bridge runs a 60 MHz synchronous FIFO on the bridge's
CLKOUT. The budgets below are made at the pins from datasheet figures,
because the nextpnr timing model of the ECP5 does not include the I/O
buffers and nextpnr takes no input or output delay constraint. Every
datasheet figure is an assumed value. The ECP5 figures stand for the rows
of "ECP5 and ECP5-5G Family Data Sheet", External Switching
Characteristics, that Section 2 names. They could not be read from a copy
of that table and must be confirmed against its current issue, and the PHY
and FIFO figures against the parts fitted.

2 Assumed Figures
=================

The ECP5 figures are listed below for both grades. Where one figure is
given for both, the margins of the two grades are equal.

.. list-table:: ECP5 I/O figures, assumed
   :header-rows: 1

   * - Figure
     - Datasheet row
     - Grade 8
     - Grade 7
   * - IDDRX1F setup and hold, clock on a PCLK pin, clock and data centred
     - GDDRX1_RX.SCLK.Centered, tSU and tHO
     - 0.52 ns, 0.52 ns
     - 0.52 ns, 0.52 ns
   * - skew of an ODDRX1F output against another on the same clock
     - GDDRX1_TX.SCLK.Aligned, tDIA and tDIB
     - 0.52 ns
     - 0.52 ns
   * - PLL output duty cycle
     - sysCLOCK PLL, tDT
     - 45 % to 55 %
     - 45 % to 55 %
   * - phase of ``tx_clk90`` against ``tx_clk`` at the DDR cells, PLL
       phase error and primary clock skew
     - none, estimate
     - 0.2 ns
     - 0.2 ns
   * - clock pin to output pin, PIO output register, primary clock
     - General I/O, tCO
     - 5.4 ns
     - 6.1 ns
   * - PIO input register setup and hold without input delay
     - General I/O, tSU and tH
     - 0.0 ns, 2.7 ns
     - 0.0 ns, 3.0 ns
   * - PIO input register setup and hold with input delay
     - General I/O, tSU_DEL and tH_DEL
     - 1.2 ns, 0.0 ns
     - 1.33 ns, 0.0 ns

The PHY figures are those of the RGMII specification, version 2.0, and of
typical PHYs with internal delay (RGMII-ID). They are listed below.

.. list-table:: RGMII PHY figures, assumed
   :header-rows: 1

   * - Figure
     - Value
   * - RXC and TXC period and duty cycle
     - 8.0 ns, 45 % to 55 %
   * - RXD and RX_CTL against RXC at the PHY, no internal delay
     - -0.5 ns to +0.5 ns
   * - RXC after the RXD and RX_CTL change, internal RX delay on
     - 1.2 ns to 2.0 ns
   * - TXD and TX_CTL setup and hold at the PHY, internal TX delay off
     - 1.0 ns and 1.0 ns

The FIFO figures are those of an FT232H-class bridge in 245 synchronous
FIFO mode. They are listed below, counted from the rising edge of CLKOUT
at the bridge's pins.

.. list-table:: USB FIFO bridge figures, assumed
   :header-rows: 1

   * - Figure
     - Value
   * - CLKOUT period
     - 16.67 ns (60 MHz)
   * - CLKOUT to read data, RXF# and TXE# valid
     - 1.0 ns to 7.15 ns
   * - RD#, WR#, OE# and write data setup before CLKOUT
     - 8.0 ns
   * - RD#, WR#, OE# and write data hold after CLKOUT
     - 0.0 ns

The board figures are listed below. The trace delays are those of the
SRAM budget.

.. list-table:: Board figures, assumed
   :header-rows: 1

   * - Figure
     - Value
   * - RGMII clock trace against its data traces
     - ±0.1 ns
   * - USB bridge trace delay, each way
     - 0.3 ns to 0.6 ns

3 RGMII Receive
===============

Each of RXD[3:0] and RX_CTL enters an IDDRX1F clocked by ``rx_clk[n]``,
the PHY's RXC taken from its PCLK pin onto a primary clock with no delay
cell on either the clock or the data. Q0 is the value at the rising edge
(RXD[3:0] of the low nibble and RX_DV) and Q1 the value at the falling
edge (the high nibble and RX_DV XOR RX_ER), and ``rgmii_rx`` registers
both at the next rising edge. Both edges of RXC therefore sample, and each
half period is one unit interval, at least 3.6 ns with the duty cycle of
Section 2. The nextpnr logs of the four grade-8 seeds show every IDDRX1F
placed in the I/O logic of its pin.

The budget at the FPGA pins is listed below. The setup window is the time
from the data change to the RXC edge, and the hold window is the time from
the edge to the next data change, one half period later.

.. list-table:: RGMII receive, both grades
   :header-rows: 1

   * - Item
     - RX delay on, setup (ns)
     - RX delay on, hold (ns)
     - no RX delay, setup (ns)
     - no RX delay, hold (ns)
   * - window at the PHY
     - 1.2
     - 3.6 - 2.0 = 1.6
     - -0.5
     - -0.5
   * - board skew
     - -0.1
     - -0.1
     - -0.1
     - -0.1
   * - IDDRX1F requirement
     - -0.52
     - -0.52
     - -0.52
     - -0.52
   * - Margin
     - 0.58
     - 0.98
     - -1.12
     - -1.12

With the PHY's internal RX delay on, the interface has 0.58 ns of setup
margin and 0.98 ns of hold margin on both grades. Without it the clock edge
falls inside the data transition, and both margins are -1.12 ns, because
neither the PHY, the board nor ``rgmii_rx`` shifts the clock against the
data. The PHYs must therefore be strapped for the internal RX delay. The
alternative is a delay of a quarter period on every data input (DELAYG),
which moves each sample onto the data of the half before and needs the two
halves of ``rgmii_rx`` swapped.

4 RGMII Transmit
================

TXD[3:0] and TX_CTL leave ODDRX1F cells clocked by ``tx_clk``, with the low
nibble and TX_EN in the first half period and the high nibble and TX_EN XOR
TX_ER in the second. TXC leaves an ODDRX1F clocked by ``tx_clk90`` with
D0 = 1 and D1 = 0, so it rises 2.0 ns after the data changes for the first
half and falls 2.0 ns after the change for the second. The clock is
centred by the FPGA, so the PHY's internal TX delay must be off. Both
clocks come from one VCO through equal dividers, and their duty cycles are
taken to track, so each TXC edge lies 2.0 ns after its data change. The
next change follows one half period after the first, at least 3.6 ns at a
duty cycle of 45 %.

The budget at the PHY pins is listed below.

.. list-table:: RGMII transmit, both grades
   :header-rows: 1

   * - Item
     - Setup (ns)
     - Hold (ns)
   * - window at the FPGA pins
     - 2.0
     - 3.6 - 2.0 = 1.6
   * - ODDRX1F output skew
     - -0.52
     - -0.52
   * - phase of ``tx_clk90``
     - -0.2
     - -0.2
   * - board skew
     - -0.1
     - -0.1
   * - PHY requirement
     - -1.0
     - -1.0
   * - Margin
     - 0.18
     - -0.22

The hold margin is -0.22 ns when the clock's duty cycle is at 45 %, and
0.18 ns at 50 %. The short half period comes from the PLL output, whose
divider of 5 is odd. A VCO of 500 MHz with dividers of 4 gives 125 MHz from
an even divider and places the 90 degree output at exactly one VCO period,
so ``pll_tx`` should be generated again with those settings once the duty
cycle of odd dividers is confirmed from the datasheet. The skew figures
then decide the margin, and they are the largest assumed items.

5 USB FIFO Bridge
=================

``usb_bridge`` samples D[7:0], RXF# and TXE# in flip-flops with no logic in
front, and drives RD#, WR#, OE# and D[7:0] straight from flip-flops, all on
``usb_clk``, which is CLKOUT taken from its PCLK pin onto a primary clock.
These flip-flops are not in the I/O cells. The packing reports of the four
grade-8 seeds list I/O logic for the SRAM pins and the RGMII cells only,
because nextpnr moves a register into an I/O cell only when it carries
``syn_useioff``, which the bridge's registers do not. Each bridge pin path
therefore contains fabric routing, whose longest figures in the routed logs
are listed below. The output figure is the ``usb_clk -> <async>`` row, and
the input figure is the ``<async> -> usb_clk`` row, whose longest path
starts at ``reset_n`` and so bounds the bridge inputs from above.

.. list-table:: Bridge pin paths in the routed logs, grade 8
   :header-rows: 1

   * - Seed
     - Register to output pin (ns)
     - Input pin to register (ns)
   * - 1
     - 6.03 (``usb_d_oe``)
     - 5.97
   * - 2
     - 5.67 (``usb_d_oe``)
     - 4.89
   * - 3
     - 5.95 (``usb_d_oe``)
     - 5.76
   * - 4
     - 5.65 (``usb_wr_n``)
     - 5.90

The output figure includes the 0.40 ns clock to output of the flip-flop,
which the PIO figure already holds, so 5.63 ns of routing is added to tCO
for the design as built. Grade 7 was not routed, and the grade-8 routing is
used for it. The output budget at the bridge's pins is listed below, from a
CLKOUT edge at the bridge to the next.

.. list-table:: Bridge outputs (RD#, WR#, OE#, D)
   :header-rows: 1

   * - Item
     - As built, grade 8 (ns)
     - As built, grade 7 (ns)
     - I/O registers, grade 8 (ns)
     - I/O registers, grade 7 (ns)
   * - CLKOUT period less the bridge's setup
     - 8.67
     - 8.67
     - 8.67
     - 8.67
   * - CLKOUT trace
     - -0.6
     - -0.6
     - -0.6
     - -0.6
   * - clock pin to output pin
     - -5.4
     - -6.1
     - -5.4
     - -6.1
   * - fabric routing
     - -5.63
     - -5.63
     - 0.0
     - 0.0
   * - data trace
     - -0.6
     - -0.6
     - -0.6
     - -0.6
   * - Setup margin
     - -3.56
     - -4.26
     - 2.07
     - 1.37

The hold margin of every output is at least the 0.6 ns of the two shortest
traces, because the bridge needs no hold and tCO is not negative. The input
budget at the FPGA's pins is listed below. Data reaches the FPGA pins 0.7 ns
to 7.45 ns after the CLKOUT edge reaches the FPGA's clock pin, from the
bridge's 1.0 ns to 7.15 ns and traces that differ by up to 0.3 ns.

.. list-table:: Bridge inputs (D, RXF#, TXE#)
   :header-rows: 1

   * - Item
     - As built, grade 8 (ns)
     - As built, grade 7 (ns)
     - I/O registers with input delay, grade 8 (ns)
     - I/O registers with input delay, grade 7 (ns)
   * - Setup: period less the latest data
     - 16.67 - 7.45 = 9.22
     - 9.22
     - 9.22
     - 9.22
   * - Setup: register requirement and routing
     - -0.0 - 5.97
     - -0.0 - 5.97
     - -1.2
     - -1.33
   * - Setup margin
     - 3.25
     - 3.25
     - 8.02
     - 7.89
   * - Hold: earliest data
     - 0.7
     - 0.7
     - 0.7
     - 0.7
   * - Hold: register requirement
     - -2.7 + routing
     - -3.0 + routing
     - -0.0
     - -0.0
   * - Hold margin
     - -2.0 + routing
     - -2.3 + routing
     - 0.7
     - 0.7

As built, the bridge outputs miss the bridge's setup by 3.56 ns on grade 8
and 4.26 ns on grade 7, because the pin registers lie in the fabric and
their routing to the pads takes up to 5.63 ns. A strobe that misses its
setup is taken one CLKOUT edge late, so RD# released late reads one byte
more than the bridge counts. The input hold margin is -2.0 ns plus the
fabric routing of each input, whose minimum nextpnr does not print, so it
is unknown. The fix is to place every bridge pin register in its I/O cell,
as the SRAM pins are (``syn_useioff``), with the input delay on D, RXF#
and TXE#. That gives output setup margins of 2.07 ns and 1.37 ns, input
setup margins of 8.02 ns and 7.89 ns and an input hold margin of 0.7 ns on
grades 8 and 7. The turnaround of D between the bridge and the FPGA is not
budgeted, because the bridge's output disable time is not among the
assumed figures.

6 Not Checked
=============

No figure of this document was measured. The ECP5 figures could not be read
from a copy of the datasheet, so every margin depends on their
confirmation. nextpnr places the receive and transmit clocks on
primary clock nets of its own choosing, and the datasheet figures hold for
the vendor's clock routing, which was not compared. Grade 7 was not routed.
The RGMII pin sites were not compared with the datasheet's PCLK pin list
in this work (``make pins-check`` checks the LPF against the Trellis
database).

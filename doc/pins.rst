=====================
Pin and Bank Plan
=====================

1 Banks
=======

The board fixes the side and the supply of each interface. The feed PHYs
are 2.5 V on the left edge, the SRAM is 3.3 V on the right edge, and the
publish PHY and the USB FIFO bridge are on the top edge. The banks of the
LFE5U-85F in CABGA554 are used as listed below. The pin counts of the
package come from the Trellis database of the device.

.. list-table:: Bank plan
   :header-rows: 1

   * - Bank
     - Edge
     - VCCIO
     - Interface
     - Pins used
     - Pins in the package
   * - 0
     - top
     - 2.5 V
     - publish PHY: RGMII transmit, PHY reset, MDC and MDIO
     - 9
     - 32
   * - 1
     - top
     - 3.3 V
     - USB FIFO bridge, reset pin
     - 16
     - 40
   * - 2
     - right
     - 3.3 V
     - SRAM clock and control, address bits 13 to 15, data
     - 29
     - 32
   * - 3
     - right
     - 3.3 V
     - SRAM address and data
     - 36
     - 48
   * - 4
     - bottom
     - none
     - no design pins
     - 0
     - 14
   * - 6
     - left
     - 2.5 V
     - feed lines 0 and 1 (segment 0), feed PHY resets, MDC and MDIO
     - 18
     - 48
   * - 7
     - left
     - 2.5 V
     - feed lines 2 and 3 (segment 1), 25 MHz reference clock
     - 13
     - 32
   * - 8
     - configuration
     - none
     - no design pins
     - 0
     - 13

Every port uses LVCMOS at its bank's VCCIO, 2.5 V in banks 0, 6 and 7 and
3.3 V in banks 1, 2 and 3. The same pins and I/O standards are used on
grade 7 and grade 8, and the LPF carries no grade-dependent line.

2 Clock Inputs
==============

Each clock enters on a pin with a dedicated clock route, as listed below.

.. list-table:: Clock pins
   :header-rows: 1

   * - Port
     - Pin
     - Bank
     - Pin function
     - Frequency
   * - ``clk_25m``
     - C2
     - 7
     - ULC_GPLL0T_IN
     - 25 MHz
   * - ``feed_rxc[0]``
     - H2
     - 6
     - PCLKT6_0
     - 125 MHz
   * - ``feed_rxc[1]``
     - H3
     - 6
     - PCLKT6_1
     - 125 MHz
   * - ``feed_rxc[2]``
     - N6
     - 7
     - PCLKT7_0
     - 125 MHz
   * - ``feed_rxc[3]``
     - K4
     - 7
     - PCLKT7_1
     - 125 MHz
   * - ``usb_clkout``
     - D13
     - 1
     - PCLKT1_0
     - 60 MHz

The reference clock pin drives the PLL input of the upper left corner
directly. The SRAM clock and the publish port's TXC are outputs driven
from output DDR cells, so they need no clock pin.

3 Pin Assignment
================

The pin of every port is generated together with the LPF by
``flow/pinplan.py`` from the Trellis database, and listed in the generated
pin table ``doc/pins.csv`` with its bank, I/O standard and direction.
``make pins-check`` regenerates both and compares them with the committed
files in CI. Each receive line's data and control pins are taken from its
clock's bank, nearest to the clock pin. No VREF or PLL input pin carries a
signal. The right banks need their PCLK pins as general I/O to fit the 66
SRAM signals, so twelve data bits use them.

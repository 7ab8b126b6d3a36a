# ==========================================================================
# Clock
# ==========================================================================
FREQUENCY PORT "clk"  125.000 MHz;
LOCATE COMP "clk"     SITE "H2";
IOBUF  PORT "clk"     IO_TYPE=LVCMOS25;

# ==========================================================================
# Input and output, bank 6
# ==========================================================================
LOCATE COMP "d"       SITE "J1";
IOBUF  PORT "d"       IO_TYPE=LVCMOS25;
LOCATE COMP "q"       SITE "L3";
IOBUF  PORT "q"       IO_TYPE=LVCMOS25;

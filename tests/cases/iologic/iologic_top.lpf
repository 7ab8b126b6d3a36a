# ==========================================================================
# Clock and controls, bank 6
# ==========================================================================
FREQUENCY PORT "clk"  125.000 MHz;
LOCATE COMP "clk"     SITE "H2";
IOBUF  PORT "clk"     IO_TYPE=LVCMOS25;
LOCATE COMP "rst"     SITE "M1";
IOBUF  PORT "rst"     IO_TYPE=LVCMOS25;
LOCATE COMP "load"    SITE "J1";
IOBUF  PORT "load"    IO_TYPE=LVCMOS25;
LOCATE COMP "sample"  SITE "L3";
IOBUF  PORT "sample"  IO_TYPE=LVCMOS25;
LOCATE COMP "drive"   SITE "L2";
IOBUF  PORT "drive"   IO_TYPE=LVCMOS25;
LOCATE COMP "d"       SITE "K1";
IOBUF  PORT "d"       IO_TYPE=LVCMOS25;

# ==========================================================================
# Registered pads, bank 6
# ==========================================================================
LOCATE COMP "q"       SITE "K2";
IOBUF  PORT "q"       IO_TYPE=LVCMOS25;
LOCATE COMP "pad"     SITE "J3";
IOBUF  PORT "pad"     IO_TYPE=LVCMOS25;

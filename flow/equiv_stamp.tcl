# ============================================================================
# equiv_stamp.tcl : stamp parity LUTs against gray to binary
# ============================================================================

yosys -import

set rx_sources {
    rtl/lob_pkg.sv rtl/rx/rgmii_rx.sv rtl/rx/rx_mac.sv rtl/rx/rx_filter.sv
    rtl/rx/rx_parser.sv rtl/rx/rx_regs.sv rtl/rx/rx_line.sv
}

# ----------------------------------------------------------------------------
# Conversion inside rx_line, as synthesis reads it
# ----------------------------------------------------------------------------
read_verilog -lib +/ecp5/cells_bb.v
read_slang {*}$rx_sources --top rx_line
yosys hierarchy -top rx_line
yosys proc
yosys flatten
yosys select -assert-count 1 w:time_sync
yosys select -assert-count 1 w:stamp_next
yosys select -assert-min 1 t:LUT4

# The LUT4 instances take the ECP5 simulation model that Yosys ships, which
# selects INIT bit {D, C, B, A}.
yosys techmap -map +/ecp5/cells_sim.v t:LUT4
yosys select -assert-none t:LUT4

# Everything outside the combinational cone of stamp_next is removed. The
# check then fails if the cone reads anything but time_sync.
yosys select -set conversion w:stamp_next %cie*
yosys delete {t:*} @conversion %d
yosys delete -port {i:*} {o:*}
yosys expose -input w:time_sync
yosys expose w:stamp_next
yosys opt_clean
yosys check -assert
yosys rename rx_line gate
yosys design -stash gate

# ----------------------------------------------------------------------------
# Plain conversion at the width of lob_pkg
# ----------------------------------------------------------------------------
read_slang rtl/lob_pkg.sv flow/equiv_stamp.sv --top stamp_reference
yosys proc
yosys rename stamp_reference gold
yosys design -stash gold

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys equiv_simple
yosys equiv_status -assert

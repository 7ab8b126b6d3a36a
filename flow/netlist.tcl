# ============================================================================
# netlist.tcl : synthesized netlist as Verilog for simulation
# ============================================================================

yosys -import

set out $::env(OUT)

read_json $out/lob_top.json
hierarchy -top lob_top

# Verilator rejects the TRELLIS_IO model's test of T against z, so the pads
# become the tristate assignments that the model describes.
techmap -map flow/netlist_pads.v t:TRELLIS_IO
opt_clean

# scope records carry no logic and have no simulation model
delete t:\$scopeinfo

write_verilog -noattr $out/lob_top_netlist.v

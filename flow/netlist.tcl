# ==============================================================================
# netlist.tcl  A saved database written as a Verilog netlist
# ==============================================================================

read_db $::env(ODB)
write_verilog $::env(NETLIST)

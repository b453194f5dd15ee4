# ==============================================================================
# write_netlist.tcl  Verilog netlist of a database for the scan shift
# ==============================================================================

read_db $::env(SCAN_SHIFT_ODB)
write_verilog $::env(SCAN_SHIFT_NETLIST)

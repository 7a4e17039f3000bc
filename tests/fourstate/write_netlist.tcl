# ============================================================================
# write_netlist.tcl
# Verilog netlist of a finished level for Icarus
# ============================================================================

read_db $::env(NETLIST_DATABASE)
write_verilog $::env(NETLIST_OUTPUT)

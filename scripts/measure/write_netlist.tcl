# ============================================================================
# write_netlist.tcl : Verilog netlist of one database
# ============================================================================
read_db $::env(ODB_FILE)
write_verilog $::env(NETLIST_FILE)

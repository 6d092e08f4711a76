# ============================================================================
# write_netlist.tcl : Verilog netlist of a saved database
# ============================================================================

read_db $::env(IDLE_POWER_ODB)
write_verilog $::env(IDLE_POWER_NETLIST)

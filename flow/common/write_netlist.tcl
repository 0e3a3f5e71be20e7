# =============================================================================
# write_netlist.tcl : a layout database as a Verilog netlist
# =============================================================================

read_db $::env(LAYOUT_ODB)
write_verilog $::env(LAYOUT_NETLIST)

# =============================================================================
# netlist.tcl : final netlists with and without supply pins
# =============================================================================

read_db $::env(HANDOFF_ODB)

# Taps, fill and decap carry no logic, so the logical netlist leaves them
# out. The netlist with supply pins keeps every cell.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)

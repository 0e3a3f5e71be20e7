# =============================================================================
# parasitics.tcl : extracted parasitics of the final layout
# =============================================================================

read_db $::env(HANDOFF_ODB)

# Cut resistance in kohm, as the kit's setRC.tcl sets it, because the
# technology LEF gives the vias none
set cuts {
    V1 17.2e-3  V2 17.2e-3  V3 17.2e-3
    V4 11.8e-3  V5 11.8e-3
    V6  8.2e-3  V7  8.2e-3
    V8  6.3e-3  V9  6.3e-3
}
set technology [[ord::get_db] getTech]
foreach {cut resistance} $cuts {
    if {[$technology findLayer $cut] ne "NULL"} {
        set_layer_rc -via $cut -resistance $resistance
    }
}

extract_parasitics -ext_model_file $::env(HANDOFF_RULES)

# The kit's rules hold one RC corner, so every corner's file carries the
# same parasitics
foreach spef $::env(HANDOFF_SPEFS) {
    write_spef $spef
}

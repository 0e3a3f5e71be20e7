# =============================================================================
# routed_repair.tcl : timing repair on the extracted routed layout
# =============================================================================

# Hook of the detailed routing step. Setup and hold are repaired on extracted
# wires, with each round routed and extracted again and a round that loses
# taken back. The margins, the round count and the level's own setup script
# are the level's settings.
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] extraction.tcl]
source $::env(ROUTED_SETUP_TCL)

# Hold is mended only at ends under the margin. By default the repair also
# pads ends that already meet it and aims past the margin, which left about
# half of the top's hold buffers on paths with 30 ps or more in hand (run 049).
set options [list -rounds $::env(ROUTED_REPAIR_ROUNDS) \
    -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]]
if {!$::env(ROUTED_REPAIR_DESIGN)} {
    lappend options -skip_design
}
repair_routed_timing {*}$options

# A level may hand cells with setup slack to spare to a slower Vt
if {[info exists ::env(VT_RECOVER_TCL)] && $::env(VT_RECOVER_TCL) ne ""} {
    source $::env(VT_RECOVER_TCL)
}

# and may mend the last hold ends on the full extraction
if {[info exists ::env(ROUTED_HOLD_ECO_TCL)] && $::env(ROUTED_HOLD_ECO_TCL) ne ""} {
    source $::env(ROUTED_HOLD_ECO_TCL)
}

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

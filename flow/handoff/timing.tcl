# =============================================================================
# timing.tcl : slack of one mode and corner from a hand-off SDC
# =============================================================================

foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# Parasitics before and after the constraints, as they were written
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

set figures [open $::env(HANDOFF_FIGURES) w]
puts $figures [format "setup_wns_ps %.2f" [worst_slack -max]]
puts $figures [format "setup_tns_ps %.2f" [total_negative_slack -max]]
puts $figures [format "hold_wns_ps  %.2f" [worst_slack -min]]
puts $figures [format "hold_tns_ps  %.2f" [total_negative_slack -min]]
close $figures

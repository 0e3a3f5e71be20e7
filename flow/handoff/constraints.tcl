# =============================================================================
# constraints.tcl : constraints of one mode as a plain SDC
# =============================================================================

foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# The parasitics are read before the constraints, so that the port budgets
# count from the extracted clock arrivals, and again after them, because a
# load set after the parasitics is timed wrongly until they are read again.
read_spef $::env(HANDOFF_SPEF)
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SOURCE_SDC)
read_spef $::env(HANDOFF_SPEF)

# Slack as the project's constraints give it, against which the written
# file is timed again in a fresh session
set figures [open $::env(HANDOFF_FIGURES) w]
puts $figures [format "setup_wns_ps %.2f" [worst_slack -max]]
puts $figures [format "setup_tns_ps %.2f" [total_negative_slack -max]]
puts $figures [format "hold_wns_ps  %.2f" [worst_slack -min]]
puts $figures [format "hold_tns_ps  %.2f" [total_negative_slack -min]]
close $figures

write_sdc -digits 4 $::env(HANDOFF_SDC)

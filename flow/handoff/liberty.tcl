# =============================================================================
# liberty.tcl : timing view of one corner
# =============================================================================

# One corner per session, because with several loaded every view takes the
# slow clock-to-output
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# The constraints without set_driving_cell, which the model would otherwise
# count into every arc
set source [open $::env(HANDOFF_SOURCE_SDC)]
set text [read $source]
close $source
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
set copy [open $::env(HANDOFF_VIEW_SDC) w]
puts $copy $text
close $copy

# Parasitics on both sides of the constraints, as in constraints.tcl
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_VIEW_SDC)
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

# The parent's tree ends at the clock pin, and the level's own tree is in
# the arcs
set_clock_latency -source 0 [all_clocks]

set name [current_design]
write_timing_model -library_name ${name}_$::env(HANDOFF_CORNER) $::env(HANDOFF_LIB)

# =============================================================================
# abstract.tcl : block views for one corner
# =============================================================================

# One corner per session, because with several loaded every view takes the
# slow clock-to-output. The constraints are read without set_driving_cell,
# which the timing model would otherwise count into every arc.

foreach library $::env(ABSTRACT_LIBS) {
    read_liberty $library
}
read_db $::env(ABSTRACT_ODB)

set source [open $::env(ABSTRACT_SDC)]
set text [read $source]
close $source
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
set copy $::env(ABSTRACT_DIR)/constraints_[string map {/ _} $::env(ABSTRACT_CORNER)].sdc
set target [open $copy w]
puts $target $text
close $target

if {$::env(ABSTRACT_ROUTED)} {
    set ::clock_tree_built 1
}
read_sdc $copy
source $::env(ABSTRACT_RC)

if {$::env(ABSTRACT_ROUTED)} {
    read_spef $::env(ABSTRACT_SPEF)
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
}

# The top's tree starts at the block's clock pin
set_clock_latency -source 0 [all_clocks]

set name [current_design]
write_timing_model -library_name ${name}_$::env(ABSTRACT_CORNER) \
    $::env(ABSTRACT_DIR)/${name}_$::env(ABSTRACT_CORNER).lib

if {$::env(ABSTRACT_CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$name.lef
}

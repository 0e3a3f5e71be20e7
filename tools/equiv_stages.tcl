# =============================================================================
# equiv_stages.tcl : synthesis with inner stages for the checker
# =============================================================================

# The flow's synthesis script runs unchanged, with -stages added to its
# synthesize call. The stages only guide the checker, and the netlist stays
# the same byte for byte.

lassign $argv script

rename synthesize synthesize_flow
proc synthesize {args} {
    synthesize_flow {*}$args -stages $::env(EQUIV_STAGES)
}

source $script

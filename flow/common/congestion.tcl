# =============================================================================
# congestion.tcl : global route of the placed design
# =============================================================================

# A trial route of the placed cells before the clock tree, with the flow's
# layers and the level's own adjustments where it has them, to read the
# congestion round the macros and pins.
read_db $::env(CONGESTION_ODB)

set_routing_layers -signal $::env(CONGESTION_LAYERS)
if {[info exists ::env(CONGESTION_SETUP)] && $::env(CONGESTION_SETUP) ne ""} {
    source $::env(CONGESTION_SETUP)
} else {
    set_global_routing_layer_adjustment $::env(CONGESTION_LAYERS) 0.25
}

global_route -congestion_report_file $::env(CONGESTION_REPORT).rpt -allow_congestion -verbose

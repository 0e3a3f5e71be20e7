# =============================================================================
# route_layers.tcl : global routing capacity of the pipe
# =============================================================================

# M2 and M3 keep the platform's 25% in reserve for the access to cell pins.
# M4 and M5 hold no cell pins, and the grid's via stacks on them are counted
# as blockages already, so 15% is kept there. The header buses from dispatch
# to the three lanes run east and west, and need the M4 tracks.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.15

# Cell padding for the legalization of the repairs at global route
if {[info exists ::env(PLACEMENT_PADDING_TCL)] && $::env(PLACEMENT_PADDING_TCL) ne ""} {
    source $::env(PLACEMENT_PADDING_TCL)
}

# Via blockages over the register file pins beside its supply bars
source $::env(MACRO_ACCESS_TCL)

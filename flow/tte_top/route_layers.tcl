# =============================================================================
# route_layers.tcl : global routing capacity of the top
# =============================================================================

# M2 and M3 keep the platform's 25% for the access to cell pins. Above them
# the grid's via stacks are counted as blockages already.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# =============================================================================
# cts.tcl : constraints and repair once the clock tree is built
# =============================================================================

# The port budgets count from the mean clock arrival, which exists only now.
# The constraints are read again with clock_tree_built set, so that every port
# delay takes its reference pin, and timing is repaired against them.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# =============================================================================
# place_repair.tcl : setup repair on the placed design
# =============================================================================

# Repair against placement wires with ideal clocks, then legalize. The tree
# and the port budgets that follow it come later. The cell list is not kept
# in the database, so it is given again.
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] input_buffers.tcl]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement

report_worst_slack -max
report_tns -max
report_worst_slack -min

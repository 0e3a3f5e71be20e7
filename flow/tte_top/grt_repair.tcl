# =============================================================================
# grt_repair.tcl : timing repair of the top on global routes
# =============================================================================

# The flow's repair after global routing starts with a design repair, which
# at the top buffered 27,186 nets that run into or over the pipes against
# crosswalk from switching neighbours, a limit that sign-off does not set, and
# left 196,742 tracks of overflow. It is skipped (SKIP_INCREMENTAL_REPAIR),
# and setup alone is repaired here, on the global routes.
#
# The global routes put the top's clock tree 20 to 40% slower than the
# extracted routes do (a trunk buffer's 104 ps against 81), so hold looked
# short where it is not, and hold buffers added here for it cost setup that
# the routed repair could not win back (run 035). Hold is repaired on the
# extracted routes only.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_utilization 90

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

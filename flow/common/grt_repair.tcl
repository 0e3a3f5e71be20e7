# =============================================================================
# grt_repair.tcl : setup repair on global routes
# =============================================================================

# The flow's own repair after global routing starts with a design repair,
# which at the top buffered 27,186 nets that run into or over the pipes
# against crosstalk from switching neighbours, a limit that sign-off does not
# set, and left 196,742 tracks of overflow. A level may still ask for the
# design repair of slew and capacitance alone (GRT_REPAIR_DESIGN).
#
# Hold is repaired on the extracted routes only. The global routes put the
# top's clock tree 20 to 40% slower than the extracted routes do (a trunk
# buffer's 104 ps against 81), so hold looked short where it is not, and hold
# buffers added here cost setup that the routed repair could not win back
# (run 035). In the pipe, the hold repair here put 840 buffers on 66 ends
# (run 050), all of which the routed repair would have reached.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing

# Slew and capacitance
if {$::env(GRT_REPAIR_DESIGN)} {
    repair_design
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# Setup
repair_timing -setup -repair_tns 100 -max_utilization 90

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

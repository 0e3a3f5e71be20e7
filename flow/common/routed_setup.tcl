# =============================================================================
# routed_setup.tcl : fences and constraints before the routed repair
# =============================================================================

# Fences steer placement only. In a full fence the legalizer found no site
# for a repair cell and the whole round was taken back, so they go now that
# every cell stands where it was routed.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# The port budgets count from the mean clock arrival, which the routed clock
# wires have moved since the tree was built, so the constraints are read
# again on extracted wires. The cuts get the resistance that the kit's
# setRC.tcl gives them (ohms), since its LEF leaves it at zero.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# A level may narrow the cells that the repair can add or size into
if {[info exists ::env(ROUTED_DONT_USE)] && $::env(ROUTED_DONT_USE) ne ""} {
    set_dont_use $::env(ROUTED_DONT_USE)
}

# =============================================================================
# report_routed.tcl : routed timing and router violations
# =============================================================================

define_corners slow fast
foreach library $::env(ROUTED_LIBS_SLOW) {
    read_liberty -corner slow $library
}
foreach library $::env(ROUTED_LIBS_FAST) {
    read_liberty -corner fast $library
}
read_db $::env(ROUTED_ODB)
source $::env(ROUTED_RC)
set block [ord::get_db_block]

# Extraction and constraints as the routed repair has them. The constraints
# that the flow writes keep the port reference registers that the clock tree
# step chose on placement wires, which left the top's stream inputs 5 ps
# short of the repair's hold (run 044), so the level's own file is read again.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
source $::env(EXTRACTION_TCL)
extract_routed_wires $::env(ROUTED_RULES)
set ::clock_tree_built 1
source $::env(ROUTED_SDC)
set_propagated_clock [all_clocks]

# Cells and the SLVT share, fill, decap and taps aside
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}

# The router writes one marker a violation; an empty report is a clean route
if {![file exists $::env(ROUTED_DRC)]} {
    error "no router violation report $::env(ROUTED_DRC)"
}
set source [open $::env(ROUTED_DRC)]
set violations [regexp -all -line {^\s*violation type:} [read $source]]
close $source

set report [open $::env(REPORT_DIR)/routed_timing.txt w]
puts $report [format "cells            %d" $cells]
puts $report [format "slvt_pct         %.1f" [expr {100.0 * $slvt / $cells}]]
puts $report [format "setup_wns_ps     %.1f" [worst_slack -max]]
puts $report [format "setup_tns_ps     %.1f" [total_negative_slack -max]]
puts $report [format "hold_wns_ps      %.1f" [worst_slack -min]]
puts $report [format "hold_tns_ps      %.1f" [total_negative_slack -min]]
puts $report [format "router_drc       %d" $violations]
close $report

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $::env(REPORT_DIR)/routed_paths.txt

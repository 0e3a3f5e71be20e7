# =============================================================================
# report_placed.tcl : placed timing at the slow corner
# =============================================================================

foreach library $::env(PLACED_LIBS) {
    read_liberty $library
}
read_db $::env(PLACED_ODB)
read_sdc $::env(PLACED_SDC)
source $::env(PLACED_RC)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cells, area and the SLVT share, fill and taps aside
set cells 0
set slvt 0
set area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
    } elseif {![string match TAPCELL* [$master getName]]} {
        incr cells
        set area [expr {$area + $size}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

set report [open $::env(REPORT_DIR)/placed_timing.txt w]
puts $report [format "cells            %d" $cells]
puts $report [format "cell_area_um2    %.1f" $area]
puts $report [format "macro_area_um2   %.1f" $macro_area]
puts $report [format "slvt_pct         %.1f" [expr {100.0 * $slvt / $cells}]]
puts $report [format "utilization_pct  %.1f" [expr {100.0 * ($area + $macro_area) / $core_area}]]
puts $report [format "setup_wns_ps     %.1f" [worst_slack -max]]
puts $report [format "setup_tns_ps     %.1f" [total_negative_slack -max]]
puts $report [format "hold_wns_ps      %.1f" [worst_slack -min]]
puts $report [format "hold_tns_ps      %.1f" [total_negative_slack -min]]
close $report

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $::env(REPORT_DIR)/placed_paths.txt

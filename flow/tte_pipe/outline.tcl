# =============================================================================
# outline.tcl : pipe outline from the synthesized netlist
# =============================================================================

set target_utilization 0.66
set aspect_ratio       1.6
set margin             2.16
set row_height         0.27
set site_width         0.054
set tap_distance       25.0
set tap_width          0.108

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cell and macro area, every DFFHQN counted at the size of its scan twin
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavour]} {
        set master [$db findMaster SDFH${drive}_$flavour]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core at the target utilization, taps included
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_width [expr {sqrt($core_area / $aspect_ratio)}]
set rows [expr {$core_area / $core_width / $row_height}]
set tap_area [expr {$rows * (ceil($core_width / $tap_distance) + 2) * $tap_width * $row_height}]
set core_area [expr {($cell_area + $macro_area + $tap_area) / $target_utilization}]

# Width on the 0.108 um grid of sites and M1 tracks
set core_width [expr {ceil(sqrt($core_area / $aspect_ratio) / (2 * $site_width)) * 2 * $site_width}]

# Height in whole rows. A die of 8k + 4 rows puts pins on the same M4 tracks
# in flipped copies as in upright ones.
set margin_rows [expr {round($margin / $row_height)}]
set die_rows [expr {int(ceil($core_area / $core_width / $row_height)) + 2 * $margin_rows}]
while {$die_rows % 8 != 4} {
    incr die_rows
}

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$die_rows * $row_height}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

puts [format "Outline: cells %.1f um2 with scan flops, macros %.1f um2, taps %.1f um2" \
    $cell_area $macro_area $tap_area]
puts [format "Outline: die %.3f x %.3f um, core %s, utilization %.1f%%" \
    $die_width $die_height $::env(CORE_AREA) \
    [expr {100.0 * ($cell_area + $macro_area + $tap_area) / (($die_width - 2 * $margin) * ($die_height - 2 * $margin))}]]

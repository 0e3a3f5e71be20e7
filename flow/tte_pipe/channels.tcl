# =============================================================================
# channels.tcl : soft blockages over the payload pin channels
# =============================================================================

# Each payload macro sends about 200 wires west on M4. Global placement keeps
# the 12 um channel in front of its pins free, so that the wires turn north
# there without crossing cells. Buffers and legalization may still use it.
# At 40% density instead, over ten times as many gcell edges overflowed. The
# blockages are cut round the tap cells, which may not stand under one.

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set channel [expr {round(12.0 * $dbu)}]
set margin  [expr {round(1.5 * $dbu)}]
set spare   [expr {round(0.054 * $dbu)}]

set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    set box    [$inst getBBox]
    set left   [expr {[$box xMin] - $channel + $margin}]
    set right  [expr {[$box xMin] - $margin}]
    set bottom [$box yMin]
    set top    [$box yMax]

    # Columns taken by taps
    set taken {}
    foreach tap [$block getInsts] {
        if {![string match TAPCELL* [[$tap getMaster] getName]]} {
            continue
        }
        set tap_box [$tap getBBox]
        if {[$tap_box xMax] > $left && [$tap_box xMin] < $right
                && [$tap_box yMax] > $bottom && [$tap_box yMin] < $top} {
            lappend taken [list [expr {[$tap_box xMin] - $spare}] [expr {[$tap_box xMax] + $spare}]]
        }
    }

    set x $left
    foreach column [lsort -integer -index 0 $taken] {
        lassign $column from to
        if {$from - $x >= $dbu} {
            create_blockage -soft -region [list [expr {double($x) / $dbu}] [expr {double($bottom) / $dbu}] \
                [expr {double($from) / $dbu}] [expr {double($top) / $dbu}]]
            incr count
        }
        set x [expr {max($x, $to)}]
    }
    if {$right - $x >= $dbu} {
        create_blockage -soft -region [list [expr {double($x) / $dbu}] [expr {double($bottom) / $dbu}] \
            [expr {double($right) / $dbu}] [expr {double($top) / $dbu}]]
        incr count
    }
}

puts "Pin channels: $count soft blockages"

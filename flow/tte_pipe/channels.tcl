# =============================================================================
# channels.tcl : placement blockages round the payload macros
# =============================================================================

# Each payload macro sends about 200 wires west on M4. Global placement keeps
# the 12 um channel in front of its pins free, so that the wires turn north
# there without crossing cells. Buffers and legalization may still use it.
# At 40% density instead, over ten times as many gcell edges overflowed.
#
# The south lane and the row channel carry the read data of the eastern
# macros past the west column on M2 and M4, which the macros block. They get
# hard blockages, because the cells that legalization put there took the M2
# tracks that the crossing needs.
#
# Blockages are cut round the tap cells, which may not stand under one.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set taps {}
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        lappend taps [$inst getBBox]
    }
}

# Blockage over a box in database units, in strips between tap columns
proc block_between_taps {taps dbu left bottom right top soft} {
    set spare [expr {round(0.054 * $dbu)}]
    set taken {}
    foreach tap_box $taps {
        if {[$tap_box xMax] > $left && [$tap_box xMin] < $right
                && [$tap_box yMax] > $bottom && [$tap_box yMin] < $top} {
            lappend taken [list [expr {[$tap_box xMin] - $spare}] [expr {[$tap_box xMax] + $spare}]]
        }
    }

    set strips {}
    set x $left
    foreach column [lsort -integer -index 0 $taken] {
        lassign $column from to
        if {$from - $x >= $dbu} {
            lappend strips [list $x $from]
        }
        set x [expr {max($x, $to)}]
    }
    if {$right - $x >= $dbu} {
        lappend strips [list $x $right]
    }

    set option [expr {$soft ? "-soft" : ""}]
    foreach strip $strips {
        lassign $strip from to
        create_blockage {*}$option -region [list [expr {double($from) / $dbu}] [expr {double($bottom) / $dbu}] \
            [expr {double($to) / $dbu}] [expr {double($top) / $dbu}]]
    }
    return [llength $strips]
}

# =============================================================================
# Pin channels
# =============================================================================

set channel [expr {round(12.0 * $dbu)}]
set margin  [expr {round(1.5 * $dbu)}]

set payload {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend payload [$inst getBBox]
    }
}

set soft_count 0
foreach box $payload {
    incr soft_count [block_between_taps $taps $dbu [expr {[$box xMin] - $channel + $margin}] [$box yMin] \
        [expr {[$box xMin] - $margin}] [$box yMax] 1]
}

# =============================================================================
# South lane and row channel
# =============================================================================

set west   [tcl::mathfunc::min {*}[lmap box $payload {$box xMin}]]
set bottoms [lsort -integer -unique [lmap box $payload {$box yMin}]]
set tops    [lsort -integer -unique [lmap box $payload {$box yMax}]]

set lane_left [expr {$west - $channel}]
set right     [$core xMax]

set hard_count 0
if {[lindex $bottoms 0] > [$core yMin]} {
    incr hard_count [block_between_taps $taps $dbu $lane_left [$core yMin] $right [lindex $bottoms 0] 0]
}
incr hard_count [block_between_taps $taps $dbu $lane_left [lindex $tops 0] $right [lindex $bottoms 1] 0]

puts "Payload channels: $soft_count soft blockages in the pin channels, $hard_count hard in the lanes"

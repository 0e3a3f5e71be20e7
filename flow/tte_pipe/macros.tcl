# =============================================================================
# macros.tcl : payload and metadata register files of the pipe
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# Corners of macros go down onto the 0.108 um grid of sites and M1 tracks, and on the
# 2.16 um grid where rows and M4 tracks meet, so that their pins sit on tracks.
proc snap {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

proc macros_of {block master_name} {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    lsort -dictionary $names
}

proc size_of {block name} {
    set master [[$block findInst $name] getMaster]
    set dbu [$block getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# =============================================================================
# Payload register files
# =============================================================================

# Two rows of four in the south, flush with the east and south core edges.
# Pins face west, each into a 12 um channel. The macros block both
# horizontal layers (M2 and M4), so the read data of the six eastern macros
# can pass the west column only below the rows and between them. The row
# channel is sized for those 384 wires and stays free of cells.
set payload      [macros_of $block fakeregfile_128x64]
set pin_channel  12.0
set south_lane   0.0
set row_channel  12.0
lassign [size_of $block [lindex $payload 0]] payload_width payload_height
set column_pitch [expr {$payload_width + $pin_channel}]

set index 0
foreach name $payload {
    set row    [expr {$index / 4}]
    set column [expr {3 - $index % 4}]
    set x [expr {$core_right - $payload_width - $column * $column_pitch}]
    set y [expr {$core_bottom + $south_lane + $row * ($payload_height + $row_channel)}]
    place_macro -macro_name $name -orientation R0 -exact \
        -location [list [snap $x 0.108] [snap $y 2.16]]
    [$block findInst $name] setPlacementStatus FIRM
    incr index
}

# =============================================================================
# Metadata register files
# =============================================================================

# Stacked beside the lookup pins in the north of the east edge, 14 um in from
# it so that the inner pins keep their escape, pins facing the core.
set metadata     [macros_of $block fakeregfile_32x46]
set metadata_top [expr {$core_top - 8.0}]
lassign [size_of $block [lindex $metadata 0]] metadata_width metadata_height

set index 0
foreach name $metadata {
    set x [expr {$core_right - 14.0 - $metadata_width}]
    set y [expr {$metadata_top - ($index + 1) * ($metadata_height + 4.32)}]
    place_macro -macro_name $name -orientation R0 -exact \
        -location [list [snap $x 0.108] [snap $y 2.16]]
    [$block findInst $name] setPlacementStatus FIRM
    incr index
}

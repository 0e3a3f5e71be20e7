# =============================================================================
# outline.tcl : top outline from the pipe and bank sizes
# =============================================================================

# Pipes two on each side of the spine, the spine two bank columns facing a
# centre channel. Channels stay within 8 um. The strips at the die edge are
# nearly that wide, because they hold a port buffer for each of the 1,222
# stream pins of a pipe, sized up by repair.
set edge_channel   7.968
set block_channel  6.48
set centre_channel 25.056
set bank_gap       8.64
set core_margin    1.08

set db  [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc master_size {db name dbu} {
    set master [$db findMaster $name]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

lassign [master_size $db tte_pipe $dbu]         pipe_width pipe_height
lassign [master_size $db fakeram7_256x256 $dbu] bank_width bank_height

set spine_width [expr {2 * $bank_width + $centre_channel}]
set die_width   [expr {2 * ($edge_channel + $pipe_width + $block_channel) + $spine_width}]
set die_height  [expr {2 * $edge_channel + max(2 * $pipe_height + $block_channel, 4 * $bank_height + $bank_gap)}]

# Width on the 0.108 um grid, height in whole rows
set die_width  [expr {ceil($die_width / 0.108 - 1e-6) * 0.108}]
set die_height [expr {ceil($die_height / 0.27 - 1e-6) * 0.27}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

puts [format "Outline: pipe %.3f x %.3f um, bank %.3f x %.3f um, spine %.3f um wide" \
    $pipe_width $pipe_height $bank_width $bank_height $spine_width]
puts [format "Outline: die %.3f x %.3f um" $die_width $die_height]

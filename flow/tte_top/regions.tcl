# =============================================================================
# regions.tcl : bank registers held beside their banks
# =============================================================================

# Each bank's address, key, read data and compare registers must stand at the
# bank's pins. Their read data also feed the insert engine, which would pull
# them away, so each bank's registers get a region in the half of the centre
# channel in front of its pins. The regions are inclusive: other cells may
# still use the room.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set halo     [expr {round(1.08 * $dbu)}]
set middle   [expr {round(1.0 * $dbu)}]

set members {}
foreach inst [$block getInsts] {
    if {[regexp {^g_bank\\?\[([0-7])\\?\]\.u_bank\.} [$inst getName] -> index]
            && ![[$inst getMaster] isBlock]} {
        dict lappend members $index $inst
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
        continue
    }
    regexp {g_bank\\?\[([0-7])\\?\]} [$inst getName] -> index
    set box [$inst getBBox]
    if {[$box xMax] < $centre_x} {
        set left  [expr {[$box xMax] + $halo}]
        set right [expr {$centre_x - $middle}]
    } else {
        set left  [expr {$centre_x + $middle}]
        set right [expr {[$box xMin] - $halo}]
    }

    set region [odb::dbRegion_create $block bank_$index]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $left [$box yMin] $right [$box yMax]
    set group [odb::dbGroup_create $region bank_$index]
    foreach member [dict get $members $index] {
        $group addInst $member
    }
    puts "Region bank_$index: [llength [dict get $members $index]] cells"
}

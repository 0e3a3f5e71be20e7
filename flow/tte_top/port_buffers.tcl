# =============================================================================
# port_buffers.tcl : stream port buffers beside their pins
# =============================================================================

# The strips between the die edge and the pipes are too narrow for global
# placement, which spreads the stream port buffers across the die. Each goes
# back beside its pin here, and detailed placement legalizes it.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set moved 0
foreach bterm [$block getBTerms] {
    if {![regexp {^(rx|tx)[0-3]_} [$bterm getName]]} {
        continue
    }
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set west [expr {[$pin xMin] < ([$core xMin] + [$core xMax]) / 2}]

    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set width [[$inst getMaster] getWidth]
        if {$west} {
            set x [expr {[$core xMin] + $dbu / 5}]
        } else {
            set x [expr {[$core xMax] - $dbu / 5 - $width}]
        }
        $inst setLocation $x $pin_y
        incr moved
    }
}

puts "Port buffers: $moved moved beside their pins"

# =============================================================================
# macro_pin_access.tcl : pin access beside the memories' supply bars
# =============================================================================

# The kit's register file and RAM views start their M4 supply bars 24 nm
# east of the signal pins' ends. A via dropped onto such a pin from M5 has an
# M4 enclosure, and a patch for the M4 minimum area, that reach the bar, so
# the pins within M4 spacing of a bar in y get a blockage on the via layer
# above them. Those pins are then reached along M4 from the west, and the
# wire ends where the pin ends.
set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set masters $::env(MACRO_ACCESS_MASTERS)
set layers  [lmap name $::env(MACRO_ACCESS_LAYERS) {$tech findLayer $name}]
set pin_layer [$tech findLayer M4]
set spacing [$pin_layer getSpacing]
set reach   [expr {4 * $spacing}]

set blocked 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $masters [$master getName]] < 0} {
        continue
    }
    set transform [$inst getTransform]

    # Supply bars and signal pins on M4, in the block's coordinates
    set bars {}
    set pins {}
    foreach mterm [$master getMTerms] {
        set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $pin_layer} {
                    continue
                }
                set rect [$box getBox]
                $transform apply $rect
                set shape [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                if {$supply} {
                    lappend bars $shape
                } else {
                    lappend pins $shape
                }
            }
        }
    }

    # A pin whose end lies within reach of a bar that it does not clear in y
    foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        foreach bar $bars {
            lassign $bar bx0 by0 bx1 by1
            set dx [expr {max($bx0 - $px1, $px0 - $bx1)}]
            set dy [expr {max($by0 - $py1, $py0 - $by1, 0)}]
            if {$dx >= 0 && $dx < $reach && $dy < $spacing} {
                foreach layer $layers {
                    odb::dbObstruction_create $block $layer $px0 $py0 $px1 $py1
                }
                incr blocked
                break
            }
        }
    }
}
puts "macro_pin_access: $::env(MACRO_ACCESS_LAYERS) blocked over $blocked memory pins beside supply bars"

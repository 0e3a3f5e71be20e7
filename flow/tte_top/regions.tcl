# =============================================================================
# regions.tcl : table units fenced along the data flow
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  1.08

proc microns {value} {
    global dbu
    expr {$value / double($dbu)}
}

proc to_dbu {value} {
    global dbu
    expr {round($value * $dbu)}
}

# =============================================================================
# Units
# =============================================================================

# Flops and clock gates carry their unit in their names. The netlist is
# flat, so a gate joins the unit whose flops or bank inputs it alone feeds.
# A gate that feeds several units, such as a buffer of the bank write data,
# is left out of every fence, so that it can stand on the way between them.
proc unit_of {name} {
    if {[regexp {^g_bank\\?\[([0-7])\\?\]\.} $name -> index]} {
        return bank_$index
    }
    if {[regexp {^u_merge\.g_way\\?\[([0-3])\\?\]\.} $name -> index]} {
        return way_$index
    }
    if {[regexp {^g_port\\?\[([0-3])\\?\]\.} $name -> index]} {
        return port_$index
    }
    if {[regexp {^u_insert\.} $name]} {
        return insert
    }
    if {[regexp {^u_(arbiter|stash|merge|init)\.} $name]} {
        return table
    }
    if {[regexp {^u_(regs|mbist|core_reset|reg_reset)\.} $name]} {
        return registers
    }
    return ""
}

proc is_gate {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![$master isSequential] && ![string match ICG* [$master getName]]}
}

# Each gate collects the units that it feeds, one bit a unit, from the data
# pins of flops, clock gates and banks back through the logic. Clock, scan
# enable and scan input pins are not followed.
set unit  [dict create]
set bit   [dict create]
set feeds [dict create]
set work  {}

proc feed {inst mask} {
    global feeds work
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI clk}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach source [$net getITerms] {
            set driver [$source getInst]
            if {![$source isOutputSignal] || ![is_gate $driver]} {
                continue
            }
            set name [$driver getName]
            set old [expr {[dict exists $feeds $name] ? [dict get $feeds $name] : 0}]
            if {($old | $mask) != $old} {
                dict set feeds $name [expr {$old | $mask}]
                lappend work $driver
            }
        }
    }
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_gate $inst] || ([$master isBlock] && [$master getName] ne "fakeram7_256x256")} {
        continue
    }
    set name [unit_of [$inst getName]]
    if {$name eq ""} {
        error "[$inst getName] belongs to no unit"
    }
    if {![dict exists $bit $name]} {
        dict set bit $name [expr {1 << [dict size $bit]}]
    }
    if {![$master isBlock]} {
        dict set unit [$inst getName] $name
    }
    feed $inst [dict get $bit $name]
}

for {set next 0} {$next < [llength $work]} {incr next} {
    set inst [lindex $work $next]
    feed $inst [dict get $feeds [$inst getName]]
}

set shared 0
dict for {name mask} $feeds {
    if {($mask & ($mask - 1)) != 0} {
        incr shared
        continue
    }
    dict for {owner owner_bit} $bit {
        if {$mask == $owner_bit} {
            dict set unit $name $owner
        }
    }
}
puts "Units: $shared gates feed several units and stay outside the fences"

set members {}
set area    {}
dict for {name owner} $unit {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    dict lappend members $owner $inst
    if {![dict exists $area $owner]} {
        dict set area $owner 0.0
    }
    dict set area $owner [expr {[dict get $area $owner] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# =============================================================================
# Geometry of the pipes and banks
# =============================================================================

set pipes {}
set banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set corners [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    if {$master eq "tte_pipe" && [regexp {u_pipe([0-3])$} [$inst getName] -> index]} {
        dict set pipes $index $corners
    } elseif {$master eq "fakeram7_256x256" && [regexp {g_bank\\?\[([0-7])\\?\]} [$inst getName] -> index]} {
        dict set banks $index $corners
    }
}

set west_pipe_edge  [lindex [dict get $pipes 0] 2]
set east_pipe_edge  [lindex [dict get $pipes 2] 0]
set west_bank_edge  [lindex [dict get $banks 0] 2]
set east_bank_edge  [lindex [dict get $banks 1] 0]
set lower_bank_top  [lindex [dict get $banks 4] 3]
set upper_bank_foot [lindex [dict get $banks 2] 1]

proc fence {name corners} {
    global block members
    lassign $corners left bottom right top
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [to_dbu $left] [to_dbu $bottom] [to_dbu $right] [to_dbu $top]
    set group [odb::dbGroup_create $region $name]
    foreach inst [dict get $members $name] {
        $group addInst $inst
    }
}

# =============================================================================
# Centre area between the bank pairs
# =============================================================================

# Ports stand in the corners of the centre area, each beside its pipe's
# lookup pins. Arbiter, stash and merge take the middle of the column
# between them, on the centre line where the ports' heads and the banks'
# results meet. The insert engine lies north of them and the register file
# and BIST south. Fences share the area by their cells' area, so all fill
# alike, and lanes between them are left free for the buffers of the long
# wires and for the clock tree.
set lane 3.24

set left   [expr {$west_pipe_edge + $halo}]
set right  [expr {$east_pipe_edge - $halo}]
set bottom [expr {$lower_bank_top + $halo}]
set top    [expr {$upper_bank_foot - $halo}]
set middle [expr {($bottom + $top) / 2}]

set port_area 0.0
foreach index {0 1 2 3} {
    set port_area [expr {$port_area + [dict get $area port_$index]}]
}
set column_area [expr {[dict get $area insert] + [dict get $area table] + [dict get $area registers]}]

set usable_width [expr {$right - $left - 2 * $lane}]
set port_width   [expr {$usable_width * $port_area / 2 / ($port_area + $column_area)}]
set column_left  [expr {$left + $port_width + $lane}]
set column_right [expr {$right - $port_width - $lane}]

foreach index {0 1 2 3} {
    lassign [dict get $pipes $index] pipe_left pipe_bottom pipe_right pipe_top
    if {$pipe_right <= $west_pipe_edge + 0.001} {
        set x_range [list $left [expr {$column_left - $lane}]]
    } else {
        set x_range [list [expr {$column_right + $lane}] $right]
    }
    if {($pipe_bottom + $pipe_top) / 2 > $middle} {
        set y_range [list [expr {$middle + $lane / 2}] $top]
    } else {
        set y_range [list $bottom [expr {$middle - $lane / 2}]]
    }
    fence port_$index [list [lindex $x_range 0] [lindex $y_range 0] [lindex $x_range 1] [lindex $y_range 1]]
}

set usable_height [expr {$top - $bottom - 2 * $lane}]
set registers_top [expr {$bottom + $usable_height * [dict get $area registers] / $column_area}]
set insert_bottom [expr {$top - $usable_height * [dict get $area insert] / $column_area}]

fence registers [list $column_left $bottom $column_right $registers_top]
fence table     [list $column_left [expr {$registers_top + $lane}] $column_right [expr {$insert_bottom - $lane}]]
fence insert    [list $column_left $insert_bottom $column_right $top]

# =============================================================================
# Centre channel beside the banks
# =============================================================================

# Each bank's registers and compare stand at its pins, and each way's
# insert read register between the two banks of the way, at their height.
# The lanes between them carry the buffers of the buses to the far banks.
set lane     2.7
set way_step 1.08

set channel_left  [expr {$west_bank_edge + $halo}]
set channel_right [expr {$east_bank_edge - $halo}]
set usable_width  [expr {$channel_right - $channel_left - 2 * $lane}]

foreach way {0 1 2 3} {
    set west_area [dict get $area bank_[expr {2 * $way}]]
    set east_area [dict get $area bank_[expr {2 * $way + 1}]]
    set way_area  [dict get $area way_$way]
    set total     [expr {$west_area + $east_area + $way_area}]
    set west_right [expr {$channel_left + $usable_width * $west_area / $total}]
    set east_left  [expr {$channel_right - $usable_width * $east_area / $total}]

    lassign [dict get $banks [expr {2 * $way}]] bank_left bank_bottom bank_right bank_top
    set way_bottom [expr {$bank_bottom + ($way in {0 2} ? $way_step / 2 : 0)}]
    set way_top    [expr {$bank_top - ($way in {1 3} ? $way_step / 2 : 0)}]

    fence bank_[expr {2 * $way}]     [list $channel_left $way_bottom $west_right $way_top]
    fence way_$way                   [list [expr {$west_right + $lane}] $way_bottom [expr {$east_left - $lane}] $way_top]
    fence bank_[expr {2 * $way + 1}] [list $east_left $way_bottom $channel_right $way_top]
}

dict for {name cells} $members {
    puts [format "Fence %-10s %5d cells %7.1f um2" $name [llength $cells] [dict get $area $name]]
}

# =============================================================================
# Strips and channels outside the centre area
# =============================================================================

# The die-edge strips keep to the stream port buffers, beside the pins that
# they serve, and the channels round the pipes away from the centre area stay
# free of logic for the router and the repair buffers. The blockages are
# soft, because the tap cells that follow stand in every row and a hard
# blockage would hold them illegal.
proc blockage {corners} {
    global block
    lassign $corners left bottom right top
    if {$right - $left < 0.01 || $top - $bottom < 0.01} {
        return
    }
    set blockage [odb::dbBlockage_create $block [to_dbu $left] [to_dbu $bottom] [to_dbu $right] [to_dbu $top]]
    $blockage setSoft
}

set core        [$block getCoreArea]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]

foreach side {west east} {
    set spans {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^(rx|tx)([0-3])_} [$bterm getName] -> direction port]} {
            continue
        }
        set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set on_west [expr {[microns [$pin xMin]] < ($core_left + $core_right) / 2}]
        if {$on_west != ($side eq "west")} {
            continue
        }
        set y [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
        set key $direction$port
        if {[dict exists $spans $key]} {
            lassign [dict get $spans $key] low high
            dict set spans $key [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
        } else {
            dict set spans $key [list $y $y]
        }
    }
    if {$side eq "west"} {
        set strip [list $core_left [lindex [dict get $pipes 1] 0]]
    } else {
        set strip [list [lindex [dict get $pipes 3] 2] $core_right]
    }
    set free $core_bottom
    foreach span [lsort -real -index 0 [dict values $spans]] {
        lassign $span low high
        blockage [list [lindex $strip 0] $free [lindex $strip 1] [expr {$low - $halo}]]
        set free [expr {$high + $halo}]
    }
    blockage [list [lindex $strip 0] $free [lindex $strip 1] $core_top]
}

foreach index {0 1 2 3} {
    lassign [dict get $pipes $index] pipe_left pipe_bottom pipe_right pipe_top
    if {($pipe_bottom + $pipe_top) / 2 > $middle} {
        blockage [list $pipe_left $pipe_top $pipe_right $core_top]
    } else {
        blockage [list $pipe_left $core_bottom $pipe_right $pipe_bottom]
    }
}

foreach pair {{0 1} {2 3}} {
    lassign [dict get $pipes [lindex $pair 0]] upper_left upper_bottom upper_right
    lassign [dict get $pipes [lindex $pair 1]] lower_left lower_bottom lower_right lower_top
    blockage [list $upper_left $lower_top $upper_right $upper_bottom]
}

foreach x_range [list [list $west_pipe_edge [lindex [dict get $banks 0] 0]] \
                      [list [lindex [dict get $banks 1] 2] $east_pipe_edge]] {
    lassign $x_range channel_from channel_to
    blockage [list $channel_from $core_bottom $channel_to [expr {$bottom - $halo}]]
    blockage [list $channel_from [expr {$top + $halo}] $channel_to $core_top]
}

# =============================================================================
# floorplan.tcl : top blocks, banks and pins
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

set edge_channel   7.968
set block_channel  6.48
set centre_channel 25.056
set bank_gap       8.64
set pair_gap       2.16

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

proc size_of {inst dbu} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# =============================================================================
# Pipes
# =============================================================================

# West pair upright and flipped about x, east pair turned and flipped about y,
# so that every pipe has its streams on the die edge and its lookup pins near
# the horizontal centre line. Corners stay on the 0.048 um M4 grid, so that
# the pins of every copy meet the top's tracks. The north pair keeps the edge
# channel, and the rounding of the die height to whole rows goes to the
# channel between the pairs.
set places {
    0 {west north MX}
    1 {west south R0}
    2 {east north R180}
    3 {east south MY}
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tte_pipe"} {
        continue
    }
    if {![regexp {u_pipe([0-3])$} [$inst getName] -> index]} {
        error "unexpected pipe instance [$inst getName]"
    }
    lassign [dict get $places $index] side level orientation
    lassign [size_of $inst $dbu] pipe_width pipe_height

    if {$side eq "west"} {
        set x $edge_channel
    } else {
        set x [snap_down [expr {$die_width - $edge_channel - $pipe_width}] 0.108]
    }
    if {$level eq "south"} {
        set y $edge_channel
    } else {
        set y [snap_down [expr {$die_height - $edge_channel - $pipe_height}] 0.048]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# =============================================================================
# Table banks
# =============================================================================

# Bank 2w+h holds half h of way w. Each half fills one column, ways 0 to 3
# from north to south, two above and two below the gap on the centre line.
# The west column is flipped about y, so both face the centre channel.
# The pipe stack is taller than the bank stack, so the banks stand flush
# with the north and south core edges, and all the spare height goes to the
# gap, which holds the table logic where the four lookup buses meet. The two
# banks of a pair stand 2.16 um apart, because the router could not reach
# the pins at their abutting corners.
set centre_x    [expr {$die_width / 2}]
set core        [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
        continue
    }
    if {![regexp {g_bank\\?\[([0-7])\\?\]} [$inst getName] -> index]} {
        error "unexpected bank instance [$inst getName]"
    }
    lassign [size_of $inst $dbu] bank_width bank_height
    set half [expr {$index % 2}]
    set way  [expr {$index / 2}]

    if {$half == 0} {
        set x [snap_down [expr {$centre_x - $centre_channel / 2 - $bank_width}] 0.108]
        set orientation MY
    } else {
        set x [snap_up [expr {$centre_x + $centre_channel / 2}] 0.108]
        set orientation R0
    }
    set upper_top    [expr {[snap_down [expr {$core_top - $bank_height}] 2.16] + $bank_height}]
    set lower_bottom [snap_up $core_bottom 2.16]
    switch $way {
        0 { set y [expr {$upper_top - $bank_height}] }
        1 { set y [expr {$upper_top - 2 * $bank_height - $pair_gap}] }
        2 { set y [expr {$lower_bottom + $bank_height + $pair_gap}] }
        3 { set y $lower_bottom }
    }
    if {$way == 1 && $y - 2 * $bank_height - $pair_gap - $lower_bottom < $bank_gap} {
        error "gap between the bank pairs below $bank_gap um"
    }
    place_macro -macro_name [$inst getName] -location [list $x [snap_down $y 0.048]] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# =============================================================================
# Pins
# =============================================================================

# Stream pins face the pipe pin that they feed, on the same M4 track
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(rx|tx)[0-3]_} $name]} {
        continue
    }
    set target ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "tte_pipe"} {
            set target $iterm
        }
    }
    if {$target eq ""} {
        error "$name reaches no pipe pin"
    }
    set box [$target getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set x [expr {[$box xMin] / double($dbu) < $centre_x ? 0.0 : $die_width}]
    place_pin -pin_name $name -layer M4 -location [list $x $y] -force_to_die_boundary
}

# The rest on the south edge, core_clk in the middle, test to the west of it
# and the register port to the east, on every second M5 track
proc ports_of {block patterns} {
    set found {}
    foreach pattern $patterns {
        set bits {}
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend bits [$bterm getName]
            }
        }
        lappend found {*}[lsort -dictionary $bits]
    }
    return $found
}

set pin_pitch 0.096
set middle [expr {0.012 + round(($centre_x - 0.012) / 0.048) * 0.048}]
place_pin -pin_name core_clk -layer M5 -location [list $middle 0.0] -force_to_die_boundary

set west_ports [ports_of $block {core_rst_n mbist_fail mbist_done mbist_en scan_en test_mode scan_out* scan_in*}]
set x [expr {$middle - 4 * $pin_pitch}]
foreach name $west_ports {
    place_pin -pin_name $name -layer M5 -location [list $x 0.0] -force_to_die_boundary
    set x [expr {$x - $pin_pitch}]
}

set east_ports [ports_of $block {reg_clk reg_rst_n reg_req reg_write reg_ack reg_addr* reg_wdata* reg_rdata*}]
set x [expr {$middle + 4 * $pin_pitch}]
foreach name $east_ports {
    place_pin -pin_name $name -layer M5 -location [list $x 0.0] -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
}

set missing {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0 && [$bterm getSigType] ni {POWER GROUND}} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "pins without a place: $missing"
}

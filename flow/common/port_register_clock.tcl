# =============================================================================
# port_register_clock.tcl : port registers near the mean clock arrival
# =============================================================================

# Sign-off holds the clock arrival of each register at a port within 5% of
# the period of the mean arrival of the level's registers. Behind the buffers
# on long clock wires, the top's two BIST result registers stood 38 ps after
# the mean at the tree stage and 42 ps at sign-off (run 043), and a pipe
# register behind a shallow clock gate stood 43 ps before it (run 048). A
# port register more than PORT_REGISTER_SKEW after the mean of its clock
# takes its clock from the input net of its leaf buffer, one level up, where
# that arrival lies within the same distance of the mean. One more than
# PORT_REGISTER_SKEW before the mean gets buffers of its own on its clock
# pin, one at a time, until it lies within that distance. Both keep the
# register behind its own clock gate. Late registers move only where
# PORT_REGISTER_MOVE_LATE is set: in the pipe, 142 lookup request registers
# moved onto the same few nets, which then ran slow, and 60 of them came out
# up to 48 ps late (run 048).
set block [ord::get_db_block]
set limit $::env(PORT_REGISTER_SKEW)
estimate_parasitics -placement

proc register_clock_pin {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell] || ![get_property $cell is_sequential]} {
        return ""
    }
    set master [[ord::get_db] findMaster [get_property $cell ref_name]]
    if {$master eq "NULL" || [$master isBlock] || [string match ICG* [$master getName]]} {
        return ""
    }
    return [get_pins -quiet [get_full_name $cell]/CLK]
}

# Registers at the ports that have budgets
proc budget_ports {ports} {
    set kept {}
    foreach port $ports {
        set name [get_full_name $port]
        foreach pattern $::env(PORT_REGISTER_PORTS) {
            if {[string match $pattern $name]} {
                lappend kept $port
                break
            }
        }
    }
    return $kept
}
set port_registers {}
foreach pin [get_fanin -to [budget_ports [all_outputs]] -flat -startpoints_only] {
    set clock_pin [register_clock_pin $pin]
    if {$clock_pin ne ""} {
        dict set port_registers [get_full_name $clock_pin] 1
    }
}
foreach pin [get_fanout -from [budget_ports [all_inputs -no_clocks]] -flat -endpoints_only] {
    set clock_pin [register_clock_pin $pin]
    if {$clock_pin ne ""} {
        dict set port_registers [get_full_name $clock_pin] 1
    }
}

# Mean arrival of each clock's registers
set count {}
set sum {}
foreach pin [get_pins -hierarchical */CLK] {
    if {[register_clock_pin $pin] eq ""} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [llength [get_property $pin clocks]] != 1} {
        continue
    }
    set clock [get_full_name [get_property $pin clocks]]
    dict incr count $clock
    dict set sum $clock [expr {[dict exists $sum $clock] ? [dict get $sum $clock] + $arrival : $arrival}]
}

# Late ones up one level
set moved 0
foreach name [dict keys $port_registers] {
    set pin [get_pins $name]
    if {[llength [get_property $pin clocks]] != 1} {
        continue
    }
    set clock [get_full_name [get_property $pin clocks]]
    set mean [expr {[dict get $sum $clock] / [dict get $count $clock]}]
    set arrival [get_property $pin arrival_max_rise]
    if {!$::env(PORT_REGISTER_MOVE_LATE) || $arrival - $mean <= $limit} {
        continue
    }
    set iterm [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm CLK]
    set leaf_net [$iterm getNet]
    set leaf_buffer NULL
    foreach other [$leaf_net getITerms] {
        if {[$other isOutputSignal]} {
            set leaf_buffer [$other getInst]
        }
    }
    if {$leaf_buffer eq "NULL" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
        continue
    }
    set upper_arrival [get_property [get_pins [$leaf_buffer getName]/A] arrival_max_rise]
    if {abs($upper_arrival - $mean) > $limit} {
        continue
    }
    $iterm disconnect
    $iterm connect [[$leaf_buffer findITerm A] getNet]
    puts [format "Port register clock: %s from %.1f to %.1f ps, mean %.1f ps" $name $arrival $upper_arrival $mean]
    incr moved
}
puts "Port register clock: $moved of [dict size $port_registers] port registers one level up"
estimate_parasitics -placement

# Early ones behind buffers of their own
set buffer_master [[ord::get_db] findMaster $::env(PORT_REGISTER_BUFFER)]
set delayed 0
set added 0
foreach name [dict keys $port_registers] {
    set pin [get_pins $name]
    if {[llength [get_property $pin clocks]] != 1} {
        continue
    }
    set clock [get_full_name [get_property $pin clocks]]
    set mean [expr {[dict get $sum $clock] / [dict get $count $clock]}]
    set arrival [get_property $pin arrival_max_rise]
    if {$mean - $arrival <= $limit} {
        continue
    }
    set register [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set iterm [$register findITerm CLK]
    set location [$register getLocation]
    set start $arrival
    for {set step 0} {$step < 3 && $mean - $arrival > $limit} {incr step} {
        set leaf_net [$iterm getNet]
        set buffer [odb::dbInst_create $block $buffer_master port_clock_delay_$added]
        set net [odb::dbNet_create $block port_clock_delay_net_$added]
        $net setSigType CLOCK
        $iterm disconnect
        [$buffer findITerm A] connect $leaf_net
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        incr added
        estimate_parasitics -placement
        set arrival [get_property $pin arrival_max_rise]
    }
    puts [format "Port register clock: %s from %.1f to %.1f ps behind %d buffers, mean %.1f ps" \
        $name $start $arrival $step $mean]
    incr delayed
}
puts "Port register clock: $delayed early port registers behind $added buffers"
global_connect

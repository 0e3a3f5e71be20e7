# =============================================================================
# port_register_clock.tcl : late port registers up one tree level
# =============================================================================

# Sign-off holds the clock arrival of each register at a port within 5% of
# the period of the mean arrival of the level's registers. Behind the buffers
# on long clock wires, the two BIST result registers stood 38 ps after the
# mean at the tree stage and 42 ps at sign-off (run 043). A port register
# more than PORT_REGISTER_SKEW after the mean of its clock takes its clock
# from the input net of its leaf buffer, one level up, where that arrival
# lies within the same distance of the mean.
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
    if {$arrival - $mean <= $limit} {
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

# =============================================================================
# port_registers.tcl : clock arrival of the registers at budgeted ports
# =============================================================================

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

# Clock pins of the registers at the ports that have budgets
proc port_register_pins {} {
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
    return $port_registers
}

# Mean arrival of each clock's registers
proc clock_means {} {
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
    set means {}
    dict for {clock total} $sum {
        dict set means $clock [expr {$total / [dict get $count $clock]}]
    }
    return $means
}

# A port register more than the limit after the mean of its clock takes its
# clock from the input net of its leaf buffer, one level up, where that
# arrival lies within the same distance of the mean. Returns the nets whose
# loads changed.
proc move_late_port_registers {port_registers means limit} {
    set block [ord::get_db_block]
    set touched {}
    foreach name [dict keys $port_registers] {
        set pin [get_pins $name]
        if {[llength [get_property $pin clocks]] != 1} {
            continue
        }
        set clock [get_full_name [get_property $pin clocks]]
        set mean [dict get $means $clock]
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
        set upper_net [[$leaf_buffer findITerm A] getNet]
        $iterm disconnect
        $iterm connect $upper_net
        lappend touched $leaf_net $upper_net
        puts [format "Port register clock: %s from %.1f to %.1f ps, mean %.1f ps" $name $arrival $upper_arrival $mean]
    }
    return $touched
}

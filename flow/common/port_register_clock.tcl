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

source $::env(PORT_REGISTERS_TCL)
set port_registers [port_register_pins]
set means [clock_means]

# Late ones up one level
set moved 0
if {$::env(PORT_REGISTER_MOVE_LATE)} {
    set moved [expr {[llength [move_late_port_registers $port_registers $means $limit]] / 2}]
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
    set mean [dict get $means $clock]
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

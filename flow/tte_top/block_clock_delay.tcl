# =============================================================================
# block_clock_delay.tcl : clock pins of the pipes set back behind the tree
# =============================================================================

# The tree builder balanced the pipes' clock pins short of their insertion
# delay, so their registers came up to 100 ps ahead of the top's mean arrival.
# The stream inputs, which the pipes capture, then missed by that much, while
# the pipes' outputs had time to spare, and the pipe's insertion delay itself
# moved by 60 ps between layouts. Each pipe's clock pin is set back by a chain
# of buffers, added one at a time while the worst setup slack into the pipe
# stays below that out of it by more than the last buffer's delay.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(BLOCK_CLOCK_BUFFER)]
set dbu    [$block getDbUnitsPerMicron]

proc worst_through {pins} {
    set paths [find_timing_paths -through $pins -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return 1e9
    }
    get_property [lindex $paths 0] slack
}

foreach inst [$block getInsts] {
    if {[lsearch -exact $::env(CTS_TREE_BLOCKS) [[$inst getMaster] getName]] < 0} {
        continue
    }
    set name    [$inst getName]
    set inputs {}
    foreach pin [get_pins $name/* -filter "direction == input"] {
        if {[get_property $pin name] ne $::env(BLOCK_CLOCK_PIN)} {
            lappend inputs $pin
        }
    }
    set outputs [get_pins $name/* -filter "direction == output"]
    set clock_pin [$inst findITerm $::env(BLOCK_CLOCK_PIN)]
    set box [$clock_pin getBBox]

    estimate_parasitics -placement
    set into [worst_through $inputs]
    set out  [worst_through $outputs]
    set start_into $into
    set step 20.0
    set added 0
    while {$into + $step < $out && $added < 16} {
        set net [$clock_pin getNet]
        set buffer_name "${name}_clock_delay_$added"
        set buffer [odb::dbInst_create $block $master $buffer_name]
        set out_net [odb::dbNet_create $block ${buffer_name}_net]
        $out_net setSigType CLOCK
        $clock_pin disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out_net
        $clock_pin connect $out_net
        $buffer setLocation [expr {[$box xMin] - ($added + 1) * $dbu}] [$box yMin]
        $buffer setPlacementStatus PLACED
        incr added

        estimate_parasitics -placement
        set previous $into
        set into [worst_through $inputs]
        set out  [worst_through $outputs]
        set step [expr {max($into - $previous, 1.0)}]
    }
    puts [format "Block clock delay: %s behind %d %s, slack in %.1f to %.1f ps, out %.1f ps" \
        $name $added $::env(BLOCK_CLOCK_BUFFER) $start_into $into $out]
}
global_connect

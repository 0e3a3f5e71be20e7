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
#
# The stream inputs reach the pipes through port buffers only, so the set-back
# is all that their hold has, and hold buffers on them cost the slow corner
# about 2.6 times what they add at the fast one. With six buffers, two pipes
# missed both setup and hold on them at sign-off (run 033). A buffer that
# takes the stream inputs' hold below the margin is therefore taken back.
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

proc worst_hold {ports pins} {
    set paths [find_timing_paths -from $ports -through $pins -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return 1e9
    }
    get_property [lindex $paths 0] slack
}

set stream_ports [get_ports $::env(BLOCK_CLOCK_STREAM_PORTS)]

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
    set hold [worst_hold $stream_ports $inputs]
    set start_into $into
    set start_hold $hold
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

        estimate_parasitics -placement
        set next_hold [worst_hold $stream_ports $inputs]
        if {$next_hold < $::env(BLOCK_CLOCK_HOLD_MARGIN)} {
            $clock_pin disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $out_net
            $clock_pin connect $net
            estimate_parasitics -placement
            break
        }
        incr added
        set hold $next_hold
        set previous $into
        set into [worst_through $inputs]
        set out  [worst_through $outputs]
        set step [expr {max($into - $previous, 1.0)}]
    }
    puts [format "Block clock delay: %s behind %d %s, slack in %.1f to %.1f ps, out %.1f ps, stream hold %.1f to %.1f ps" \
        $name $added $::env(BLOCK_CLOCK_BUFFER) $start_into $into $out $start_hold $hold]
}
global_connect

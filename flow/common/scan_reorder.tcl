# =============================================================================
# scan_reorder.tcl : scan chains regrouped by clock leaf
# =============================================================================

# Chains stitched by location alone pass between leaf buffers at almost every
# link, and each such link misses shift hold by the skew between two leaves.
# At the first tree that cost 6,600 hold buffers on SI pins. Each chain keeps
# its flops and its ports, and its flops are regrouped so that those on one
# leaf net follow each other, in the order of their first place in the
# chain. Only the links between groups still need hold buffers.

set block [ord::get_db_block]

# Chains as stitched after global placement
set source [open $::env(REPORTS_DIR)/scan_chains.txt]
set chains {}
while {[gets $source line] >= 0} {
    if {[regexp {^chain (\d+) (\S+)} $line -> chain clock_port]} {
        dict set chains $chain {}
        dict set clock_ports $chain $clock_port
    } elseif {[string trim $line] ne ""} {
        dict lappend chains $chain [$block findInst [string trim $line]]
    }
}
close $source

# Drops a buffer or inverter whose output no longer reaches any pin
proc remove_idle_buffer {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    if {$driver ne "NULL" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        set input_net [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        remove_idle_buffer $input_net
    }
}

set report [open $::env(REPORTS_DIR)/scan_chains_cts.txt w]
set links 0
dict for {chain members} $chains {
    set first_net [[[lindex $members 0] findITerm SI] getNet]
    set last_net  [[[lindex $members end] findITerm QN] getNet]

    # Leaf groups in the order of their first member
    set rank {}
    set keyed {}
    set position 0
    foreach inst $members {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {![dict exists $rank $leaf]} {
            dict set rank $leaf [dict size $rank]
        }
        lappend keyed [list [dict get $rank $leaf] $position $inst]
        incr position
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

    # Relink SI pins, first from the chain's own input
    set old_nets {}
    set previous $first_net
    foreach inst $ordered {
        set scan_input [$inst findITerm SI]
        lappend old_nets [$scan_input getNet]
        $scan_input disconnect
        $scan_input connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$output getNet]
    }

    # The port leaves the old path, whose buffers and inverters may be shared
    # with functional loads after placement repair, and gets a buffer of its
    # own on the new last flop. Idle cells of the old path are dropped.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    $port disconnect
    remove_idle_buffer $port_net

    set last [lindex $ordered end]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_reorder_$chain"]
    set out_net [odb::dbNet_create $block "scan_out_reorder_${chain}_net"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED

    # The last flop can stand far from the port. With only the wire inside
    # the block, the port's view drove a top-level load with 0.33 ns of slew,
    # over the limit, so the port gets a driver of its own beside its pin.
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)] "scan_out_port_$chain"]
    set port_net [odb::dbNet_create $block "scan_out_port_${chain}_net"]
    [$driver findITerm A] connect $out_net
    [$driver findITerm Y] connect $port_net
    $port connect $port_net
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [[$driver getMaster] getWidth])}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [[$driver getMaster] getHeight])}]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    foreach net [lsort -unique $old_nets] {
        remove_idle_buffer $net
    }

    incr links [expr {[dict size $rank] - 1}]
    puts $report "chain $chain [dict get $clock_ports $chain] [llength $ordered] [[lindex $ordered 0] getName] [[lindex $ordered end] getName]"
    foreach inst $ordered {
        puts $report "  [$inst getName]"
    }
}
close $report
global_connect

puts "Scan reorder: [dict size $chains] chains, $links links between clock leaves"

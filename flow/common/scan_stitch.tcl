# =============================================================================
# scan_stitch.tcl : scan chains stitched by location
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chain_count $::env(SCAN_CHAINS)
set first_port  $::env(SCAN_FIRST_PORT)
set band_height 5.4

# Clock port of a flop, traced back through clock gates and buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# =============================================================================
# Flops by clock domain
# =============================================================================

set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq ""} {
        error "[$inst getName] has no clock port"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $source [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
}

# Chains shared out by flop count, at least one a domain
set total 0
dict for {source flops} $domains {
    incr total [llength $flops]
}
set shares {}
set given 0
dict for {source flops} $domains {
    set share [expr {max(1, int(round($chain_count * [llength $flops] / double($total))))}]
    dict set shares $source $share
    incr given $share
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
dict incr shares $largest [expr {$chain_count - $given}]

# =============================================================================
# Order and stitch
# =============================================================================

# Returns the net that feeds the cells behind an input port
proc port_load_net {block name} {
    set net [[$block findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
}

# Drives an output port from a net, in place of its constant
proc drive_port {block name net} {
    set port_net [[$block findBTerm $name] getNet]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set input [$inst findITerm A]
            set tie_net [$input getNet]
            $input disconnect
            $input connect $net
            remove_if_idle $tie_net
            return
        }
        if {[string match TIE* $master]} {
            $iterm disconnect
            odb::dbInst_destroy $inst
            # Brackets in an instance name break the parasitics that sign-off reads back
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] \
                "scan_out_buffer_[string map {[ _ ] _} $name]"]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $port_net
            return
        }
    }
    error "$name has no constant driver to replace"
}

proc remove_if_idle {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        odb::dbNet_destroy $net
    }
}

# The largest domain takes the first chains, so the port of each chain is fixed
set order [lsort -integer -decreasing -index 1 [lmap {source flops} $domains {list $source [llength $flops]}]]

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain $first_port
foreach entry $order {
    set source [lindex $entry 0]
    set flops [dict get $domains $source]
    # Serpentine through bands of rows
    set ordered {}
    foreach flop $flops {
        lassign $flop x y inst
        set band [expr {int($y / $band_height)}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend ordered [list $band $key $inst]
    }
    set ordered [lsort -real -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]

    set share [dict get $shares $source]
    set length [expr {int(ceil([llength $ordered] / double($share)))}]
    for {set part 0} {$part < $share} {incr part} {
        set members [lrange $ordered [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
        set previous [port_load_net $block "scan_in\[$chain\]"]
        foreach member $members {
            set inst [lindex $member 2]
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
            }
            set previous [$output getNet]
        }
        drive_port $block "scan_out\[$chain\]" $previous
        puts $report "chain $chain $source [llength $members] [[lindex $members 0 2] getName] [[lindex $members end 2] getName]"
        foreach member $members {
            puts $report "  [[lindex $member 2] getName]"
        }
        incr chain
    }
}
close $report

# The chain-end buffers join the supply nets
global_connect

puts "Scan stitch: $total flops in [expr {$chain - $first_port}] chains"

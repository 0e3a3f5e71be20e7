# =============================================================================
# clock_nets.tcl : mending of slow clock nets
# =============================================================================

# The tree builder holds slew at the registers only. Between tree cells a net
# could run 80 um from its driver, and the last tree buffers on it saw up to
# 91 ps at the typical corner (run 040), against 60 ps. Such a net gets a copy
# of its driver, fed from the same net and standing among the far half of the
# loads, which it takes over. Both copies stay at one level of the tree, so
# the loads keep their latency within a few picoseconds. A clock gate that
# drives such a net is sized up instead. A net that drives only tree cells
# may be held to a lower slew than one with register or block loads.

proc far_half {loads driver_x driver_y} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set middle [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$middle - 1}]]
    set high [lrange $sorted $middle end]
    set driver [expr {$axis == 1 ? $driver_x : $driver_y}]
    set cut [lindex $high 0 $axis]
    return [expr {$driver < $cut ? $high : $low}]
}

# A new buffer is named after its net, as the tree's own are, and never by
# the net's own name, which the netlist could not hold twice
proc cell_name {net_name} {
    set name [string map {clknet clkbuf} $net_name]
    if {$name eq $net_name} {
        append name _buffer
    }
    return $name
}

# One pass over the clock nets on the parasitics at hand. Names of new cells
# and nets carry the tag and the pass. Returns the number of nets changed,
# and lists the cells it added or sized and the nets whose wires no longer
# fit.
set ::clock_net_copies    0
set ::clock_net_repeaters 0
set ::clock_net_gates     0
set ::clock_net_cells     {}
set ::clock_net_touched   {}

proc mend_clock_nets {trunk_limit net_limit tag pass} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set changed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver NULL
        set loads {}
        set worst 0.0
        set limit $trunk_limit
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
                set limit $net_limit
            }
            lassign [$inst getLocation] x y
            lappend loads [list $iterm $x $y]
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {[llength $pin]} {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
        if {$driver eq "NULL" || $worst <= $limit} {
            continue
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]

        if {[regexp {^ICGx([0-9]+)_(ASAP7_75t_.*)$} $master -> size flavor]} {
            set larger [[ord::get_db] findMaster ICGx[expr {$size + 1}]_$flavor]
            if {$larger ne "NULL"} {
                $source swapMaster $larger
                lappend ::clock_net_cells $source
                foreach gate_pin [$source getITerms] {
                    if {[$gate_pin getNet] ne "NULL"} {
                        lappend ::clock_net_touched [$gate_pin getNet]
                    }
                }
                incr ::clock_net_gates
                incr changed
            }
            continue
        }
        if {![string match BUF* $master]} {
            continue
        }

        # The root's own net with a single load gets a repeater halfway,
        # which delays the whole tree alike
        if {[llength $loads] == 1} {
            set input_pin [$source findITerm A]
            if {$input_pin eq "NULL" || [$input_pin getNet] eq "NULL"} {
                continue
            }
            set from_port 0
            foreach bterm [[$input_pin getNet] getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    set from_port 1
                }
            }
            if {!$from_port} {
                continue
            }
            lassign [lindex $loads 0] iterm load_x load_y
            lassign [$source getLocation] driver_x driver_y
            set name [$net getName]_${tag}repeater$pass
            set repeater_net [odb::dbNet_create $block $name]
            $repeater_net setSigType CLOCK
            if {[$net getNonDefaultRule] ne "NULL"} {
                $repeater_net setNonDefaultRule [$net getNonDefaultRule]
            }
            set repeater [odb::dbInst_create $block [$source getMaster] [cell_name $name]]
            [$repeater findITerm A] connect $net
            [$repeater findITerm Y] connect $repeater_net
            $iterm disconnect
            $iterm connect $repeater_net
            $repeater setLocation [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
            $repeater setPlacementStatus PLACED
            lappend ::clock_net_cells $repeater
            lappend ::clock_net_touched $net $repeater_net
            incr ::clock_net_repeaters
            incr changed
            continue
        }

        set input_pin [$source findITerm A]
        if {$input_pin eq "NULL" || [$input_pin getNet] eq "NULL"} {
            continue
        }
        set input_net [$input_pin getNet]
        set input_point {}
        foreach iterm [$input_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set input_point [[$iterm getInst] getLocation]
            }
        }
        foreach bterm [$input_net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} {
                continue
            }
            set box [$bterm getBBox]
            set input_point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        if {$input_point eq {}} {
            continue
        }
        lassign [$source getLocation] driver_x driver_y
        set moved [far_half $loads $driver_x $driver_y]
        set name [$net getName]_${tag}copy$pass
        set copy_net [odb::dbNet_create $block $name]
        $copy_net setSigType CLOCK
        if {[$net getNonDefaultRule] ne "NULL"} {
            $copy_net setNonDefaultRule [$net getNonDefaultRule]
        }
        set copy [odb::dbInst_create $block [$source getMaster] [cell_name $name]]
        [$copy findITerm A] connect $input_net
        [$copy findITerm Y] connect $copy_net
        set sum_x 0
        set sum_y 0
        foreach load $moved {
            lassign $load iterm x y
            $iterm disconnect
            $iterm connect $copy_net
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $moved]
        set copy_x [expr {$sum_x / $count}]
        set copy_y [expr {$sum_y / $count}]

        # The copy stands no further from the driver or port of its input net
        # than the allowance. On a trunk of wire buffers at the top, a copy among
        # the far loads drew a 300 um wire, with 242 ps of slew at its input.
        lassign $input_point input_x input_y
        set allowed [expr {$::env(CLOCK_COPY_REACH) * $dbu}]
        set reach [expr {abs($copy_x - $input_x) + abs($copy_y - $input_y)}]
        if {$reach > $allowed} {
            set copy_x [expr {$input_x + round(($copy_x - $input_x) * double($allowed) / $reach)}]
            set copy_y [expr {$input_y + round(($copy_y - $input_y) * double($allowed) / $reach)}]
        }
        $copy setLocation $copy_x $copy_y
        $copy setPlacementStatus PLACED
        lappend ::clock_net_cells $copy
        lappend ::clock_net_touched $net $input_net $copy_net
        incr ::clock_net_copies
        incr changed
    }
    return $changed
}

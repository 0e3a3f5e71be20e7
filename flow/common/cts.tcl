# =============================================================================
# cts.tcl : macro clocks, constraints and repair behind the tree
# =============================================================================

# =============================================================================
# Macro clock pins
# =============================================================================

# Returns the number of inversions from a net back to the port net, or -1
# where the way passes a clock gate or anything but a buffer or inverter
proc inversions_to {net port_net} {
    set count 0
    while {$net ne $port_net} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return -1
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match INV* $master] || [string match CKINV* $master]} {
            incr count
        } elseif {![string match BUF* $master]} {
            return -1
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return -1
        }
    }
    return $count
}

# Each macro that cts_setup.tcl took off the tree gets a buffer of its own on
# the input net of a leaf buffer of ungated registers, so that it is clocked
# with its registers. Its two clock pins load 50 fF, which on a register
# leaf net cost that leaf about 300 ps and broke hold at every macro input.
# The buffer is BUFx12f, because a copy of the leaf buffer left 64 ps of slew
# at the pins, over the 60 ps limit. It stands 2 um from the pins. Beside the
# leaf buffer, or halfway, the pins saw 255 or 123 ps, because the leaf buffer
# can stand tens of microns away. Tapped by the nearest register instead, a
# net ran on to the macro, repair buffered it, and the registers of the other
# leaves behind that buffer came 63 ps late. The input net taken is the one
# whose driver then has the shortest way to its farthest load. Taken at its
# pin nearest the macro, a net ran 80 um from its driver to the last of four
# macro buffers, with 89 ps of slew there at the typical corner (run 039).
if {[info exists ::macro_clock_pins] && [llength $::macro_clock_pins]} {
    set block [ord::get_db_block]
    set feeds {}
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || ![string match *DF* [[$inst getMaster] getName]]} {
            continue
        }
        set leaf_net [$clock_pin getNet]
        if {$leaf_net eq "NULL"} {
            continue
        }
        set leaf_buffer NULL
        foreach iterm [$leaf_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set leaf_buffer [$iterm getInst]
            }
        }
        if {$leaf_buffer eq "NULL" || [$leaf_buffer findITerm A] eq "NULL"} {
            continue
        }
        set feed_net [[$leaf_buffer findITerm A] getNet]
        if {$feed_net eq "NULL" || [dict exists $feeds [$feed_net getName]]} {
            continue
        }
        set points {}
        set driver_point {}
        foreach iterm [$feed_net getITerms] {
            set point [[$iterm getInst] getLocation]
            lappend points $point
            if {[$iterm isOutputSignal]} {
                set driver_point $point
            }
        }
        if {$driver_point eq {}} {
            continue
        }
        dict set feeds [$feed_net getName] [list $leaf_net $leaf_buffer $points $driver_point]
    }

    set macro_pins {}
    set macro_ports {}
    foreach entry $::macro_clock_pins {
        lassign $entry macro pin port_net_name
        dict lappend macro_pins $macro $pin
        dict set macro_ports $macro $port_net_name
    }

    set built 0
    dict for {macro pins} $macro_pins {
        set port_net [$block findNet [dict get $macro_ports $macro]]
        set pin_x [[[$macro findITerm [lindex $pins 0]] getBBox] xMin]
        set pin_y [[[$macro findITerm [lindex $pins 0]] getBBox] yMin]
        set ranked {}
        dict for {feed_name feed} $feeds {
            lassign [lindex $feed 3] driver_x driver_y
            set reach [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
            set radius $reach
            foreach point [lindex $feed 2] {
                lassign $point x y
                set radius [expr {max($radius, abs($x - $driver_x) + abs($y - $driver_y))}]
            }
            lappend ranked [list $radius $reach $feed_name]
        }
        set ranked [lsort -integer -index 1 $ranked]
        foreach candidate [lsort -integer -index 0 $ranked] {
            set feed_name [lindex $candidate 2]
            lassign [dict get $feeds $feed_name] leaf_net leaf_buffer points driver_point
            set inversions [inversions_to $leaf_net $port_net]
            if {$inversions < 0 || $inversions % 2} {
                continue
            }

            set name "[string map {. _ \\ {} [ _ ] _} [$macro getName]]_clock"
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            set master [[$leaf_buffer getMaster] getName]
            if {[regsub {^BUFx[0-9]+f?_} $master BUFx12f_ master]} {
                set master [[ord::get_db] findMaster $master]
            } else {
                set master [$leaf_buffer getMaster]
            }
            set buffer [odb::dbInst_create $block $master ${name}_buffer]
            [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
            [$buffer findITerm Y] connect $net
            foreach pin $pins {
                [$macro findITerm $pin] connect $net
            }
            $buffer setLocation [expr {$pin_x - 2 * [$block getDbUnitsPerMicron]}] $pin_y
            $buffer setPlacementStatus PLACED
            lappend points [list $pin_x $pin_y]
            dict set feeds $feed_name [list $leaf_net $leaf_buffer $points $driver_point]
            incr built
            break
        }
    }
    puts "Clock tree: $built of [dict size $macro_pins] macros on buffers of their own"

    # The new buffers join the supply nets
    global_connect
}

# The top's tree left a 300 um branch behind one buffer, with 230 ps of
# slew at its end, so long clock wires get buffers of their own. At 100 um
# apart, the next of those buffers saw 95 ps at the typical corner (run 042).
repair_clock_nets -max_wire_length 60

# Those buffers came in RVT, the tree in SLVT. At the top, two of them on the
# way to most registers took 144 ps at the slow corner and 68 ps at the fast
# one, which the pipes' clock pins did not see, and the stream inputs lost
# that difference from their window (runs 035 and 038). Every RVT or LVT
# buffer on a clock net is therefore taken in the tree's SLVT, at a trunk
# buffer's size.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L)$} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        $inst swapMaster [[ord::get_db] findMaster $::env(CLOCK_WIRE_BUFFER)]
    }
}

# =============================================================================
# Slew on long tree nets
# =============================================================================

# The tree builder holds slew at the registers only. Between tree cells a net
# could run 80 um from its driver, and the last tree buffers on it saw up to
# 91 ps at the typical corner (run 040), against 60 ps. Such a net gets a copy
# of its driver, fed from the same net and standing among the far half of the
# loads, which it takes over. Both copies stay at one level of the tree, so
# the loads keep their latency within a few picoseconds. A clock gate that
# drives such a net is sized up instead. A net that drives only tree cells is
# held to a lower slew, because on such nets the extracted slew came out 8 to
# 25 ps above the estimate (run 042).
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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set copies 0
set repeaters 0
set gates 0
for {set pass 1} {$pass <= 6} {incr pass} {
    estimate_parasitics -placement
    set changed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver NULL
        set loads {}
        set worst 0.0
        set limit $::env(CLOCK_TRUNK_SLEW)
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
                set limit $::env(CLOCK_NET_SLEW)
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
                incr gates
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
            set name [$net getName]_repeater$pass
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
            incr repeaters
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
        set name [$net getName]_copy$pass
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
        incr copies
        incr changed
    }
    if {!$changed} {
        break
    }
}
global_connect
detailed_placement
puts "Clock tree: $copies tree buffers copied, $repeaters root repeaters and $gates clock gates sized up for slew on long nets"

# =============================================================================
# Scan chains
# =============================================================================

if {[info exists ::env(SCAN_REORDER_TCL)] && $::env(SCAN_REORDER_TCL) ne ""} {
    source $::env(SCAN_REORDER_TCL)
}

# =============================================================================
# Constraints and repair
# =============================================================================

# The port budgets count from the mean clock arrival, which exists only now.
# The constraints are read again with clock_tree_built set, so that every port
# delay takes its reference pin, and timing is repaired against them.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# A level may set back the clock pins of its hardened blocks, against the
# port budgets, which are then read again
if {[info exists ::env(BLOCK_CLOCK_DELAY_TCL)] && $::env(BLOCK_CLOCK_DELAY_TCL) ne ""} {
    source $::env(BLOCK_CLOCK_DELAY_TCL)
    source $::env(LEVEL_SDC)
    set_propagated_clock [all_clocks]
}

# Port registers far from the mean arrival, against the port skew bar of
# sign-off, and the budgets read again
if {[info exists ::env(PORT_REGISTER_CLOCK_TCL)] && $::env(PORT_REGISTER_CLOCK_TCL) ne ""} {
    source $::env(PORT_REGISTER_CLOCK_TCL)
    source $::env(LEVEL_SDC)
    set_propagated_clock [all_clocks]
}

# A level may have hold mended only at ends under its margin, with the
# layout tool's option for it
set repair_args {}
if {$::env(TREE_HOLD_MISSED_ONLY)} {
    set repair_args $::env(HOLD_MISSED_ONLY_ARGS)
}
estimate_parasitics -placement
repair_timing_helper {*}$repair_args
detailed_placement
estimate_parasitics -placement

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew

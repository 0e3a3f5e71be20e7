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

# Nets that drive only tree cells are held to a lower slew, because on such
# nets the extracted slew came out 8 to 25 ps above the estimate (run 042).
source $::env(CLOCK_NETS_TCL)
for {set pass 1} {$pass <= 6} {incr pass} {
    estimate_parasitics -placement
    if {![mend_clock_nets $::env(CLOCK_TRUNK_SLEW) $::env(CLOCK_NET_SLEW) "" $pass]} {
        break
    }
}
global_connect
detailed_placement
puts "Clock tree: $::clock_net_copies tree buffers copied, $::clock_net_repeaters root repeaters and $::clock_net_gates clock gates sized up for slew on long nets"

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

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
# can stand tens of microns away. The input net taken is the one with a pin
# nearest the macro's clock pin: tapped by the nearest register instead, a
# net ran on to the macro, repair buffered it, and the registers of the other
# leaves behind that buffer came 63 ps late.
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
        foreach iterm [$feed_net getITerms] {
            lappend points [[$iterm getInst] getLocation]
        }
        dict set feeds [$feed_net getName] [list $leaf_net $leaf_buffer $points]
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
            set nearest {}
            foreach point [lindex $feed 2] {
                lassign $point x y
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$nearest eq {} || $distance < $nearest} {
                    set nearest $distance
                }
            }
            lappend ranked [list $nearest $feed_name]
        }
        foreach candidate [lsort -integer -index 0 $ranked] {
            lassign [dict get $feeds [lindex $candidate 1]] leaf_net leaf_buffer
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
            incr built
            break
        }
    }
    puts "Clock tree: $built of [dict size $macro_pins] macros on buffers of their own"

    # The new buffers join the supply nets
    global_connect
}

# The top's tree left a 300 um branch behind one buffer, with 230 ps of
# slew at its end, so long clock wires get buffers of their own
repair_clock_nets -max_wire_length 100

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

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew

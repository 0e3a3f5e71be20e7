# =============================================================================
# vt_recover.tcl : cells with setup slack to spare go to a slower Vt
# =============================================================================

# Repair works in SLVT and LVT where setup is short, and the routed repair's
# hold buffers sit mostly on short paths with setup slack to spare. Such
# cells step to the next slower Vt (SLVT to LVT, LVT to RVT), which has the
# same outline and pins, so the routes stand. The slower cell leaks and
# switches less and is slower at every corner, which only helps hold. Cells
# of the clock network keep their Vt, because their delay sets the trees'
# balance across corners.
set block       [ord::get_db_block]
extract_routed_wires $::env(PLATFORM_DIR)/rcx_patterns.rules

set slack_limit $::env(VT_RECOVER_SLACK)
set slack_keep  $::env(VT_RECOVER_KEEP)

proc cell_count {} {
    set total 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match *TAPCELL* [$master getName]]} {
            continue
        }
        incr total
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $slvt $total]
}

# Worst setup slack through a cell, at its outputs
proc cell_slack {name} {
    set worst ""
    foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

lassign [cell_count] slvt total
puts [format "Vt recovery: SLVT %d of %d cells (%.1f%%) before" $slvt $total [expr {100.0 * $slvt / $total}]]

# =============================================================================
# Candidates, one Vt step at a time
# =============================================================================

set ::vt_slower {_SL _L _L _R}

proc candidates {slack_limit} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[$inst isDoNotTouch] || ![regexp {^(.*_ASAP7_75t)(_SL|_L)$} $master_name -> stem flavor]} {
            continue
        }
        set target_name $stem[dict get $::vt_slower $flavor]
        if {[[ord::get_db] findMaster $target_name] eq "NULL"} {
            continue
        }
        set name [$inst getName]
        set clocked 0
        foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
            if {[llength [get_property $pin clocks]]} {
                set clocked 1
                break
            }
        }
        if {$clocked} {
            continue
        }
        set slack [cell_slack $name]
        if {$slack ne "" && $slack >= $slack_limit} {
            lappend found [list $name $master_name $target_name]
        }
    }
    return $found
}

# =============================================================================
# Swap, then take back cells whose paths came too close
# =============================================================================

for {set step 1} {$step <= 2} {incr step} {
    set swapped {}
    foreach entry [candidates $slack_limit] {
        lassign $entry name master_name target_name
        replace_cell [get_cells $name] [lindex [get_lib_cells */$target_name] 0]
        dict set swapped $name $master_name
    }
    puts "Vt recovery: step $step moves [dict size $swapped] cells with setup slack of $slack_limit or more one Vt slower"

    for {set round 1} {$round <= 5} {incr round} {
        set restored 0
        dict for {name master_name} $swapped {
            set slack [cell_slack $name]
            if {$slack ne "" && $slack < $slack_keep} {
                replace_cell [get_cells $name] [lindex [get_lib_cells */$master_name] 0]
                dict unset swapped $name
                incr restored
            }
        }
        puts "Vt recovery: step $step round $round takes $restored cells back"
        if {!$restored} {
            break
        }
    }
}

lassign [cell_count] slvt total
puts [format "Vt recovery: SLVT %d of %d cells (%.1f%%) after" $slvt $total [expr {100.0 * $slvt / $total}]]
report_worst_slack -max
report_worst_slack -min

# =============================================================================
# ir_drop.tcl : static IR drop per rail, blocks included
# =============================================================================

set level  $::env(IR_LEVEL)
set volts  $::env(IR_VOLTS)
set scale  $::env(IR_SCALE)
set rails  {VDD VSS}
set lines  {}
set misses 0

foreach library $::env(IR_LIBS) {
    read_liberty $library
}
if {[info exists ::env(IR_ODB)]} {
    read_db $::env(IR_ODB)
} else {
    foreach lef $::env(IR_LEFS) {
        read_lef $lef
    }
    read_def $::env(IR_DEF)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::env(SIGNOFF_MODE) func
read_sdc $::env(IR_SDC)
source $::env(IR_RC)

# The platform gives M8 and M9 no resistance; these are the extraction
# rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

if {$::env(IR_STAGE) in {routed final}} {
    source $::env(EXTRACTION_TCL)
    extract_routed_wires $::env(IR_RULES)
} else {
    estimate_parasitics -placement
    lappend lines "note  $level: the $::env(IR_STAGE) layout is not routed, so its wires are estimated for power"
}

# =============================================================================
# Power at peak
# =============================================================================

# The peak workload's activity, where the simulator has written it. Without
# it the stream inputs toggle half their bits a cycle, as random payload does,
# and the figures are estimates.
set from_workload 0
if {[llength $::env(IR_ACTIVITY)]} {
    lassign $::env(IR_ACTIVITY) activity scope
    set reader [expr {[string match *.saif $activity] ? "read_saif" : "read_vcd"}]
    if {[catch {$reader -scope $scope $activity} message]} {
        incr misses
        lappend lines "${level}_ir_activity  $reader of $activity at scope $scope failed ($message), so power and drops are estimates"
    } else {
        set from_workload 1
    }
}
if {!$from_workload} {
    set_power_activity -input -activity 0.5
}
set estimated [expr {!$from_workload}]

set scene [lindex [get_scenes] 0]
set power [lindex [sta::design_power $scene] 3]

# Macros and blocks draw the specification's figures or their own level's
# power in place of their Liberty power
set fixed {}
foreach {master milliwatts} $::env(IR_MACRO_MW) {
    dict set fixed $master [expr {$milliwatts * 1e-3}]
}
set block_figures {}
set blocks_estimated 0
foreach {master figures} $::env(IR_BLOCKS) {
    set source [open $figures]
    foreach line [split [read $source] "\n"] {
        if {[llength $line] == 2} {
            dict set block_figures $master [lindex $line 0] [lindex $line 1]
        }
    }
    close $source
    dict set fixed $master [expr {[dict get $block_figures $master power_mw] * 1e-3}]
    set blocks_estimated [expr {$blocks_estimated || [dict get $block_figures $master estimated]}]
}
set block_of {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $::env(IR_BLOCKS) $master]} {
        dict set block_of [string map {\\ {}} [$inst getName]] $master
    }
    if {[dict exists $fixed $master]} {
        set watts [dict get $fixed $master]
        set_pdnsim_inst_power -inst [$inst getName] -power $watts
        set power [expr {$power - [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 3] + $watts}]
    }
}

# Share of the cell pins that the workload annotates. Clock pins take their
# clock's activity, and macros and blocks draw fixed figures, so neither counts.
if {$from_workload} {
    set cells {}
    foreach cell [get_cells *] {
        if {![dict exists $fixed [get_property $cell ref_name]]} {
            lappend cells $cell
        }
    }
    set counted 0
    set annotated 0
    set first ""
    foreach pin [get_pins -of_objects $cells] {
        set origin [lindex [get_property $pin activity] 2]
        if {$origin eq "clock"} {
            continue
        }
        incr counted
        if {$origin eq "vcd" || $origin eq "saif"} {
            incr annotated
        } elseif {$first eq ""} {
            set first [get_full_name $pin]
        }
    }
    set share [expr {$counted ? 100.0 * $annotated / $counted : 0.0}]
    set text [format "%d of %d cell pins outside the clock tree (%.1f%%) annotated from %s at scope %s" \
        $annotated $counted $share $activity $scope]
    if {$share < $::env(IR_ANNOTATED_PCT)} {
        incr misses
        set estimated 1
        lappend lines "${level}_ir_annotation  $text, under $::env(IR_ANNOTATED_PCT)%, first unannotated $first"
    } else {
        lappend lines "note  $level: $text"
    }
}

set estimated [expr {$estimated || $blocks_estimated}]

# Cells whose supply pins are on no rail draw nothing in the analysis
set joined {}
foreach rail $rails {
    foreach iterm [[$block findNet $rail] getITerms] {
        dict set joined [[$iterm getInst] getName] 1
    }
}
set unjoined {}
foreach inst [$block getInsts] {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} && ![dict exists $joined [$inst getName]]} {
            lappend unjoined [$inst getName]
            break
        }
    }
}
if {[llength $unjoined]} {
    incr misses
    lappend lines [format "%s_ir_unjoined  cells without a supply connection, which draw no current: %d, first %s" \
        $level [llength $unjoined] [lindex $unjoined 0]]
}

# =============================================================================
# Sources
# =============================================================================

# Bump feed points, as sign-off takes them, or else points on the level's own
# top-layer supply pins, one under each strap of the parent that crosses them
foreach rail $rails {
    set points($rail) {}
}
if {[info exists ::env(IR_SOURCES)]} {
    set size $::env(IR_SOURCE_SIZE)
    set source [open $::env(IR_SOURCES)]
    set rail ""
    foreach line [split [read $source] "\n"] {
        regexp {^sources\.(\S+)\s*=} $line -> rail
        foreach {- x y} [regexp -all -inline {\["\w+", ([-0-9.]+), ([-0-9.]+)\]} $line] {
            lappend points($rail) $x $y
        }
    }
    close $source
} else {
    set size 0.544
    set pitch $::env(IR_FEED_PITCH)
    foreach rail $rails {
        foreach wire [[$block findNet $rail] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $::env(IR_FEED_LAYER)} {
                    continue
                }
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                for {set x [expr {[$box xMin] / double($dbu) + $pitch / 2}]} {$x < [$box xMax] / double($dbu)} \
                    {set x [expr {$x + $pitch}]} {
                    lappend points($rail) $x $y
                }
            }
        }
    }
}

# =============================================================================
# Drop per rail
# =============================================================================

set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

set folder $::env(IR_FOLDER)
set at_block {}
foreach rail $rails {
    if {![llength $points($rail)]} {
        error "no sources for $rail"
    }
    set level_volts [expr {$rail eq "VDD" ? $volts : 0.0}]
    set vsrc [open $folder/${level}_$rail.vsrc w]
    foreach {x y} $points($rail) {
        puts $vsrc [format "%.3f, %.3f, %s, %s" $x $y $size $level_volts]
    }
    close $vsrc
    analyze_power_grid -net $rail -vsrc $folder/${level}_$rail.vsrc -voltage_file $folder/${level}_$rail.csv

    # Worst drop over the level's own cells, and the drop at each block
    set worst($rail) {0.0 none}
    set source [open $folder/${level}_$rail.csv]
    gets $source
    while {[gets $source line] >= 0} {
        set fields [split $line ,]
        set instance [string map {\\ {}} [lindex $fields 0]]
        set pin_drop [expr {1e3 * abs([lindex $fields end] - $level_volts)}]
        if {[dict exists $block_of $instance]} {
            dict set at_block $rail $instance $pin_drop
        } elseif {$pin_drop > [lindex $worst($rail) 0]} {
            set worst($rail) [list $pin_drop $instance]
        }
    }
    close $source
}

# =============================================================================
# Report
# =============================================================================

lappend lines [format "note  %s: %.2f mW at peak, %s" $level [expr {1e3 * $power}] \
    [expr {$estimated ? "from an estimated activity" : "from the peak workload's activity"}]]
foreach rail $rails {
    set drop($rail) [lindex $worst($rail) 0]
    lappend lines [format "note  %s %s: %.1f mV at peak in its own grid, at %s" $level $rail {*}$worst($rail)]
    if {[dict exists $at_block $rail]} {
        dict for {instance top_drop} [dict get $at_block $rail] {
            set inner [dict get $block_figures [dict get $block_of $instance] drop_${rail}_mv]
            set total [expr {$top_drop + $inner}]
            lappend lines [format "note  %s %s: %.1f mV at %s's pins and %.1f mV inside it, %.1f mV in all" \
                $level $rail $top_drop $instance $inner $total]
            if {$total > $drop($rail)} {
                set drop($rail) $total
            }
        }
    }
}

set figures [open $::env(IR_FIGURES) w]
puts $figures [format "power_mw %.3f" [expr {1e3 * $power}]]
puts $figures "estimated $estimated"
foreach rail $rails {
    puts $figures [format "drop_%s_mv %.3f" $rail $drop($rail)]
}
close $figures

# Static drop is linear in the current, so the drop at 1.25 times peak power
# is 1.25 times the drop at peak
if {[info exists ::env(IR_LIMIT_PCT)]} {
    set limit $::env(IR_LIMIT_PCT)
    foreach rail $rails {
        set scaled [expr {$scale * $drop($rail)}]
        set percent [expr {$scaled / $volts / 10.0}]
        set text [format "%.1f mV at %.2f x peak power (%.2f%% of %.2f V, %.1f mV at peak scaled linearly), limit %.1f%%" \
            $scaled $scale $percent $volts $drop($rail) $limit]
        if {$percent > $limit} {
            incr misses
            lappend lines "${level}_ir_drop_$rail  $text"
        } else {
            lappend lines "pass  $level $rail $text"
        }
    }
    if {![llength $::env(IR_ACTIVITY)]} {
        incr misses
        lappend lines "${level}_ir_activity  no activity of the peak workload was given, so power and drops are estimates"
    }
    if {$blocks_estimated} {
        incr misses
        lappend lines "${level}_ir_block_activity  a block's power rests on an estimated activity, so power and drops are estimates"
    }
}

set report [open $::env(IR_REPORT) w]
puts $report [join $lines "\n"]
close $report
exit [expr {$misses ? 1 : 0}]

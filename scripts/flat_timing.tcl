# =============================================================================
# flat_timing.tcl : setup and hold across the hierarchy
# =============================================================================

foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}

# =============================================================================
# Netlist and parasitics of one level
# =============================================================================

if {$::env(FLAT_STEP) eq "views"} {
    read_db $::env(FLAT_ODB)

    # Taps, fill and decap carry no logic and have no timing views
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::env(FLAT_NETLIST)

    # Shorts and opens that the router has left stop extraction. It goes on
    # past them, so that timing can be read before the route is clean.
    if {$::env(FLAT_STAGE) in {routed final}} {
        extract_parasitics -allow_connection_faults -ext_model_file $::env(FLAT_RULES)
        write_spef $::env(FLAT_SPEF)
    } else {
        set ::env(SIGNOFF_MODE) func
        read_sdc $::env(FLAT_SDC)
        source $::env(FLAT_RC)
        estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
    }
    exit 0
}

# =============================================================================
# Flat design of one mode and corner
# =============================================================================

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set lines  {}

foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(FLAT_TOP)

read_spef $::env(FLAT_TOP_SPEF)
foreach instance $::env(FLAT_INSTANCES) {
    read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
}

if {[info exists ::env(FLAT_TOP_STAGE)] && $::env(FLAT_TOP_STAGE) ni {routed final}} {
    lappend lines "note  $mode $corner: the top's parasitics are estimated from its $::env(FLAT_TOP_STAGE) layout"
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built $::env(FLAT_TREE)
read_sdc $::env(FLAT_SDC)

# Macros inside the blocks that have a typical view only keep the derate of
# the blocks' own constraints
if {[llength $::env(FLAT_TYPICAL_ONLY)]} {
    set cells [get_lib_cells [lmap name $::env(FLAT_TYPICAL_ONLY) {string cat */ $name}]]
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late  1.10 -cell_delay $cells
}

# =============================================================================
# Clocks of a top without its tree
# =============================================================================

# Until the top has a tree, its own registers are clocked ideally at the mean
# latency of the blocks' registers, which is what the tree will be built to.
# Each block's tree starts at its clock pin with no wire delay and a 20 ps
# slew, as from a leaf buffer of the top's tree.
if {!$::env(FLAT_TREE)} {
    foreach clock [all_clocks] {
        set source [get_property $clock sources]
        set roots {}
        foreach pin [get_pins -of_objects [get_nets -of_objects $source]] {
            set name [get_full_name $pin]
            if {![get_property $pin is_hierarchical] || [lindex [split $name /] 0] ni $::env(FLAT_INSTANCES)} {
                continue
            }
            foreach inside [get_pins -of_objects [get_nets $name]] {
                if {[get_property $inside direction] eq "input" && ![get_property $inside is_hierarchical]} {
                    lappend roots $inside
                }
            }
        }
        if {![llength $roots]} {
            continue
        }
        set_propagated_clock $roots
        set_assigned_delay -net -from $source -to $roots 0.0
        set_assigned_transition 20.0 $roots

        set sum 0.0
        set count 0
        foreach pin [all_registers -clock_pins -clock $clock] {
            if {[lindex [split [get_full_name $pin] /] 0] in $::env(FLAT_INSTANCES)} {
                set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
                incr count
            }
        }
        if {$count} {
            set latency [expr {$sum / $count}]
            set_clock_latency $latency $clock
            lappend lines [format "note  %s %s: top has no clock tree; %s is ideal at the blocks' mean latency, %.1f ps" \
                $mode $corner [get_property $clock name] $latency]
        }
    }
}

# =============================================================================
# Slack
# =============================================================================

set misses 0
foreach {check delay} {setup max hold min} {
    set wns [worst_slack -$delay]
    set tns [total_negative_slack -$delay]
    if {$wns >= 0.0} {
        lappend lines [format "pass  %s %s %s: WNS %.1f ps" $mode $corner $check $wns]
        continue
    }
    incr misses
    with_output_to_variable ends {report_checks -path_delay $delay -format end -group_path_count 1}
    set worst {0.0 none}
    foreach line [split $ends "\n"] {
        if {[regexp {^(\S+).*\s(-[0-9.]+) \(VIOLATED\)} $line -> endpoint slack] && $slack < [lindex $worst 0]} {
            set worst [list $slack $endpoint]
        }
    }
    lappend lines [format "flat_timing_%s_%s_%s  WNS %.1f ps, TNS %.1f ps, worst at %s" \
        $mode $corner $check $wns $tns [lindex $worst 1]]
}

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(FLAT_PATHS)
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $::env(FLAT_PATHS)

set report [open $::env(FLAT_REPORT) w]
puts $report [join $lines "\n"]
close $report
exit [expr {$misses ? 1 : 0}]

# =============================================================================
# clock_slew.tcl : slew at every clock-tree pin, each corner and mode
# =============================================================================

set level $::env(CLOCK_SLEW_LEVEL)
set sdc   $::env(CLOCK_SLEW_SDC)
set modes $::env(CLOCK_SLEW_MODES)
set lines {}
set misses 0

# =============================================================================
# Limit
# =============================================================================

# A clock-path max transition in the constraints holds at every corner.
# Without one, the tree is held to the sign-off limit for ASAP7, 60 ps at the
# typical corner.
set source [open $sdc]
set text [read $source]
close $source

set limit ""
foreach line [split $text "\n"] {
    if {![regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
        continue
    }
    regsub -all {\[[^]]*\]} $line {} words
    foreach word [lrange $words 1 end] {
        if {[string is double -strict $word]} {
            set limit $word
            break
        }
    }
    if {$limit eq ""} {
        error "cannot read the limit of '$line'"
    }
}
if {$limit eq ""} {
    set limit 60.0
    set judged {typical}
    lappend lines "note  [file tail $sdc] sets no clock-path max transition;\
        clock-tree pins are held to 60 ps at the typical corner"
} else {
    set judged {slow typical fast}
    lappend lines "note  [file tail $sdc] limits clock-path slew to $limit ps at every corner"
}

# =============================================================================
# Libraries and layout
# =============================================================================

set corners {slow typical fast}
set all_libraries {}
foreach corner $corners {
    set libraries($corner) $::env(CLOCK_SLEW_LIBS_[string toupper $corner])
    lappend all_libraries {*}$libraries($corner)
}
foreach library [lsort -unique $all_libraries] {
    read_liberty $library
}

if {[info exists ::env(CLOCK_SLEW_ODB)]} {
    read_db $::env(CLOCK_SLEW_ODB)
} else {
    read_verilog $::env(CLOCK_SLEW_NETLIST)
    link_design $::env(CLOCK_SLEW_TOP)
}

# =============================================================================
# Modes and corners
# =============================================================================

set ::clock_tree_built 1
foreach mode $modes {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode $sdc
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner)
    }
}
set_propagated_clock [all_clocks]

# =============================================================================
# Parasitics
# =============================================================================

if {![info exists ::env(CLOCK_SLEW_ODB)]} {
    lappend lines "note  the netlist is timed with the wire loads of its constraints"
} elseif {$::env(CLOCK_SLEW_STAGE) in {routed final}} {
    source $::env(EXTRACTION_TCL)
    extract_routed_wires $::env(CLOCK_SLEW_RULES)
} else {
    source $::env(CLOCK_SLEW_RC)
    estimate_parasitics -placement
    lappend lines "note  the $::env(CLOCK_SLEW_STAGE) layout is not routed, so its wires are estimated"
}

# =============================================================================
# Slew at the clock-tree pins
# =============================================================================

# Every input that a clock reaches in any mode: tree buffers and inverters,
# clock gates, muxes, register and macro clock pins
set inputs [get_pins -hierarchical -filter "direction == input" *]
set pins {}
foreach mode $modes {
    set_mode $mode
    foreach pin $inputs {
        if {[llength [get_property $pin clocks]]} {
            lappend pins $pin
        }
    }
}
set pins [lsort -unique $pins]
if {![llength $pins]} {
    error "no clock-tree pins in $level"
}

# The largest slew over all scenes finds every pin that can be over in one.
# Pins over the limit there, and the slowest 200, are read scene by scene.
set ranked {}
foreach pin $pins {
    lappend ranked [list [get_property $pin slew_max] $pin]
}
set ranked [lsort -real -decreasing -index 0 $ranked]
set examined {}
foreach entry $ranked {
    if {[lindex $entry 0] <= $limit && [llength $examined] >= 200} {
        break
    }
    lappend examined [lindex $entry 1]
}

foreach scene [get_scenes] {
    set name [get_property $scene name]
    set worst($name) {0.0 none}
    set over($name) {}
}
foreach pin $examined {
    set pin_name [get_full_name $pin]
    foreach scene [get_scenes] {
        set name [get_property $scene name]
        with_output_to_variable report {report_slews -scenes $name -digits 2 $pin}
        set values [regexp -all -inline {[0-9.]+:([0-9.]+)} $report]
        set slew [tcl::mathfunc::max {*}[lmap {- value} $values {set value}]]
        if {$slew > [lindex $worst($name) 0]} {
            set worst($name) [list $slew $pin_name]
        }
        set corner [lindex [split $name _] end]
        if {$corner in $judged && $slew > $limit} {
            lappend over($name) [list $slew $pin_name $pin]
        }
    }
}

# =============================================================================
# Report
# =============================================================================

lappend lines "note  $level: [llength $pins] clock-tree pins; largest slew by mode and corner (ps):"
foreach scene [get_scenes] {
    set name [get_property $scene name]
    lappend lines [format "note    %-14s %6.1f  %s" $name {*}$worst($name)]
}

foreach corner $judged {
    set worst_over {0.0 none}
    set counts {}
    set sinks {}
    foreach mode $modes {
        set found $over(${mode}_$corner)
        foreach entry $found {
            if {[get_property [lindex $entry 2] is_clock]} {
                lappend sinks [lindex $entry 1]
            }
        }
        set sinks [lsort -unique $sinks]
        if {[llength $found]} {
            lappend counts "[llength $found] in $mode"
            set first [lindex [lsort -real -decreasing -index 0 $found] 0]
            if {[lindex $first 0] > [lindex $worst_over 0]} {
                set worst_over $first
            }
        }
    }
    if {[llength $counts]} {
        incr misses
        lappend lines [format "%s_clock_slew_%s  clock-tree pins over %.0f ps at the %s corner: %s, of which\
            %d register, gate or macro clock pins; worst %.1f ps at %s" $level $corner $limit $corner \
            [join $counts ", "] [llength $sinks] {*}[lrange $worst_over 0 1]]
    } else {
        lappend lines [format "pass  every clock-tree pin within %.0f ps at the %s corner" $limit $corner]
    }
}

set report [open $::env(CLOCK_SLEW_REPORT) w]
puts $report [join $lines "\n"]
close $report
exit [expr {$misses ? 1 : 0}]

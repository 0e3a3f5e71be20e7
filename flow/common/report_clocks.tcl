# =============================================================================
# report_clocks.tcl : clock pin slew and tree latency of one corner
# =============================================================================

foreach library $::env(CLOCK_LIBS) {
    read_liberty $library
}
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $::env(CLOCK_RC)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Slowest edge at any input on a clock net: tree cells, gates, registers and
# macros
set slews {}
set count 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
            continue
        }
        incr count
        lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
    }
}
set slews [lsort -real -decreasing -index 0 $slews]
lassign [lindex $slews 0] worst worst_pin
set limit 60.0
set over 0
foreach entry $slews {
    if {[lindex $entry 0] > $limit} {
        incr over
    }
}

set report [open $::env(CLOCK_REPORT) w]
puts $report [format "corner           %s" $::env(CLOCK_CORNER)]
puts $report [format "clock_pins       %d" $count]
puts $report [format "clock_slew_ps    %.1f" $worst]
puts $report [format "worst_pin        %s" $worst_pin]
puts $report [format "pins_over_%.0f_ps  %d" $limit $over]
foreach entry [lrange $slews 0 9] {
    puts $report [format "  %6.1f  %s" {*}$entry]
}
close $report
report_clock_skew

# =============================================================================
# port_slack.tcl : setup and hold slack at every port
# =============================================================================

foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# The project's constraints are read with the mode set, as in constraints.tcl,
# and a hand-off SDC as it stands. The parasitics go on both sides of either.
read_spef $::env(HANDOFF_SPEF)
if {[info exists ::env(HANDOFF_MODE)]} {
    set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
    set ::clock_tree_built 1
}
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# Slack in ps, or "-" where no constrained path passes the port
set clocks [get_ports -quiet [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
set lines {}
foreach port [concat [all_inputs] [all_outputs]] {
    if {$port in $clocks} continue
    set line [list [get_full_name $port] [get_property $port direction]]
    foreach property {slack_max slack_min} {
        set slack [get_property $port $property]
        if {$slack eq "" || abs($slack) > 1e20} {
            lappend line -
        } else {
            lappend line [format %.3f $slack]
        }
    }
    lappend lines [join $line " "]
}

set figures [open $::env(HANDOFF_PORTS) w]
puts $figures [join [lsort $lines] "\n"]
close $figures

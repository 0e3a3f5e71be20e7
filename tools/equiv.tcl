# =============================================================================
# equiv.tcl : eqcheck of one layout netlist against the RTL
# =============================================================================

package require json

set top      $::env(EQUIV_TOP)
set case     $::env(EQUIV_CASE)
set expected $::env(EQUIV_EXPECT)

# The checker refuses a path through a symbolic link, and build/ is one
set work [file normalize $::env(EQUIV_DIR)]
file mkdir $work/inputs
cd $work

if {![file isdirectory inputs/stages]} {
    puts stderr "equiv: no synthesis stages in $work/inputs/stages"
    exit 1
}

# =============================================================================
# Reference
# =============================================================================

set options [list --top $top -o inputs/ref.v --findings findings.txt]
foreach library $::env(EQUIV_LIBS) {
    lappend options --lib $library
}
foreach module $::env(EQUIV_BLACKBOXES) {
    lappend options --blackbox $module
}
foreach port $::env(EQUIV_SCAN_OUTPUTS) {
    lappend options --remove-port $port
}

if {[catch {exec {*}$::env(EQUIV_REF_TOOL) ref {*}$options {*}$::env(EQUIV_RTL) >& ref.log}]} {
    puts stderr "equiv: the reference of $top was not written, see $work/ref.log"
    exit 1
}

# =============================================================================
# Netlist copy
# =============================================================================

set script [file join [file dirname [info script]] equiv_netlist.tcl]
puts [exec tclsh $script $::env(EQUIV_NETLIST) inputs/$case.v {*}$::env(EQUIV_SCAN_OUTPUTS)]

# =============================================================================
# Job
# =============================================================================

proc quoted {items} {
    set words {}
    foreach item $items {
        lappend words '$item'
    }
    return "\[[join $words {, }]\]"
}

set constants {}
foreach port $::env(EQUIV_SCAN_ENABLE) {
    lappend constants "$port: 0"
}

set job [open $case.yaml w]
puts $job "input_paths:"
puts $job "  - [quoted {inputs/ref.v inputs/ref.v.boxes}]"
puts $job "  - [quoted [list inputs/$case.v inputs/ref.v.boxes]]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [quoted $::env(EQUIV_LIBS)]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: [quoted $::env(EQUIV_CLOCKS)]"
puts $job "constants: {[join $constants {, }]}"
puts $job "hints: [quoted inputs/stages]"

# The rule on clock and reset pulses holds for one clock only. With two, the
# crossings are left to the sign-off check of clock domains.
if {[llength $::env(EQUIV_CLOCKS)] > 1} {
    puts $job "control_rule: off"
}

puts $job "budget_wall_s: $::env(EQUIV_BUDGET)"
puts $job "threads: $::env(EQUIV_THREADS)"
puts $job "report_json: '$case.json'"
puts $job "log_file: '$case.log'"
close $job

# =============================================================================
# Check
# =============================================================================

file delete -force $case.json $case.log $case.out $case.txt

set start [clock seconds]
set code 0
if {[catch {exec {*}$::env(EQUIV_TOOL) --config $case.yaml >& $case.out} message options]} {
    set error [dict get $options -errorcode]
    if {[lindex $error 0] eq "CHILDSTATUS"} {
        set code [lindex $error 2]
    } else {
        puts stderr "equiv: the checker did not run: $message"
        exit 1
    }
}
set seconds [expr {[clock seconds] - $start}]

# =============================================================================
# Summary
# =============================================================================

set verdict "no verdict"
catch {set verdict [exec grep -h "Verdict:" $case.out]}
regsub {^.*\] } $verdict "" verdict

set lines [list "$top $case: exit $code after $seconds s" $verdict]
if {![catch {open $case.json r} in]} {
    set report [json::json2dict [read $in]]
    close $in
}
if {[info exists report] && [dict exists $report counted stores]
        && [dict exists $report comparison compare_points_compared]} {
    set counted [dict get $report counted]
    lappend lines \
        [format "%-28s %d" "Compare points" [dict get $report comparison compare_points_compared]] \
        [format "%-28s %d" "Outputs" [dict get $counted outputs_compared]] \
        [format "%-28s %d" "Macro and box pins" [dict get $counted box_pins_compared]] \
        [format "%-28s %d / %d" "Registers, RTL / netlist" {*}[dict get $counted stores]]
}

set summary [open $case.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]

# Only exit 0 is a proof, and a known-bad netlist must give exit 1
if {$expected eq "different"} {
    if {$code != 1} {
        puts stderr "equiv: $top $case was expected to differ, exit $code"
        exit 1
    }
} elseif {$code != 0} {
    puts stderr "equiv: $top $case is not proved equivalent, see $work/$case.log"
    exit 1
}

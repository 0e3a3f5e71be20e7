# =============================================================================
# equiv_rtl.tcl : eqcheck of the RTL against the frozen RTL
# =============================================================================

package require json

set top      $::env(EQUIV_TOP)
set case     $::env(EQUIV_CASE)
set expected $::env(EQUIV_EXPECT)
set project  [file normalize $::env(EQUIV_PROJECT)]

proc fail {message} {
    puts stderr "equiv_rtl: $message"
    exit 1
}

# The checker refuses a path through a symbolic link, and build/ is one
set work [file normalize $::env(EQUIV_DIR)]
file mkdir $work/inputs
cd $work

# =============================================================================
# Frozen sources
# =============================================================================

# The frozen tree is taken from the repository. Its files are found by the
# folders of the level's present files, as the Makefile finds them.
# Fixes made after the freeze are applied to it from their commits, so that
# the proof still shows the clock gates to be the only other change.
set fixes $::env(EQUIV_FROZEN_FIXES)
set frozen $work/frozen_[join [list $::env(EQUIV_FROZEN) {*}$fixes] _]
if {![file isdirectory $frozen/rtl]} {
    file delete -force $frozen
    file mkdir $frozen
    if {[catch {exec git -C $project archive $::env(EQUIV_FROZEN) rtl | tar -x -C $frozen} message]} {
        file delete -force $frozen
        fail "the frozen RTL $::env(EQUIV_FROZEN) was not extracted: $message"
    }
    foreach fix $fixes {
        if {[catch {exec git -C $project diff ${fix}^ $fix -- rtl | patch -p1 -s -d $frozen} message]} {
            file delete -force $frozen
            fail "the fix $fix was not applied to the frozen RTL: $message"
        }
        puts "equiv_rtl: the RTL changes of $fix are applied to the frozen RTL"
    }
}

set folders {}
foreach source $::env(EQUIV_RTL) {
    set folder [file dirname [file normalize $source]]
    if {[string first $project/ $folder/] != 0} {
        fail "$source lies outside $project"
    }
    set folder [string range $folder [string length $project/] end]
    if {$folder ni $folders} {
        lappend folders $folder
    }
}

set frozen_rtl {}
foreach folder $folders {
    lappend frozen_rtl {*}[lsort [glob -nocomplain $frozen/$folder/*.v]]
}
if {![llength $frozen_rtl]} {
    fail "no frozen sources in $frozen"
}

# =============================================================================
# Sources under test
# =============================================================================

# A known-bad case edits exactly one place of one file, in a copy
set rtl       $::env(EQUIV_RTL)
set edit_file [string trim $::env(EQUIV_EDIT_FILE)]
if {$edit_file ne ""} {
    set copy $work/edited
    file delete -force $copy
    set rtl {}
    foreach source $::env(EQUIV_RTL) {
        set source [file normalize $source]
        set target $copy/[string range $source [string length $project/] end]
        file mkdir [file dirname $target]
        file copy $source $target
        lappend rtl $target
    }

    set edited $copy/$edit_file
    if {![file exists $edited]} {
        fail "$edit_file is not a source of $top"
    }
    set in [open $edited r]
    set text [read $in]
    close $in
    set count [regexp -all -- "***=$::env(EQUIV_EDIT_FROM)" $text]
    set text  [string map [list $::env(EQUIV_EDIT_FROM) $::env(EQUIV_EDIT_TO)] $text]
    if {$count != 1} {
        fail "'$::env(EQUIV_EDIT_FROM)' is found $count times in $edit_file, not once"
    }
    set out [open $edited w]
    puts -nonewline $out $text
    close $out
    puts "equiv_rtl: $edit_file: '$::env(EQUIV_EDIT_FROM)' is now '$::env(EQUIV_EDIT_TO)'"
}

# =============================================================================
# Reference of the frozen RTL
# =============================================================================

set options [list --top $top -o inputs/frozen.v --findings frozen_findings.txt]
foreach library $::env(EQUIV_LIBS) {
    lappend options --lib $library
}
foreach module $::env(EQUIV_BLACKBOXES) {
    lappend options --blackbox $module
}

if {[catch {exec {*}$::env(EQUIV_REF_TOOL) ref {*}$options {*}$frozen_rtl >& frozen_ref.log}]} {
    fail "the reference of the frozen $top was not written, see $work/frozen_ref.log"
}

# =============================================================================
# Gate-level form of the RTL under test
# =============================================================================

# Yosys writes the RTL as generic gates and flip-flops, with the clock gates
# and macros as library cells, because the checker reads word-level cells
# only on the reference side. Its process translation leaves x on some mux
# inputs that no assignment reaches. The RTL holds no x, and the checker
# refuses one in the design under test, so these are tied to 0.
set script [open $case.ys w]
foreach library $::env(EQUIV_LIBS) {
    puts $script "read_liberty -lib $library"
}
puts $script "read_verilog $rtl"
foreach module $::env(EQUIV_BLACKBOXES) {
    puts $script "blackbox $module"
}
puts $script "hierarchy -check -top $top"
puts $script "proc"
puts $script "flatten"
puts $script "memory"
puts $script "techmap"
puts $script "opt_clean"
puts $script "setundef -zero"
puts $script "opt_clean"
puts $script "write_verilog -noattr -noexpr inputs/$case.v"
close $script

if {[catch {exec env TMPDIR=/tmp $::env(EQUIV_ELABORATE_TOOL) -q -l $case.elaborate.log $case.ys >& /dev/null}]} {
    fail "the gate-level form of $top was not written, see $work/$case.elaborate.log"
}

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

# A clock gate of the RTL under test stands for the enable of its registers,
# which the frozen RTL holds as a multiplexer. Scan is held off, so the gate
# passes its functional enable alone.
set job [open $case.yaml w]
puts $job "input_paths:"
puts $job "  - [quoted {inputs/frozen.v inputs/frozen.v.boxes}]"
puts $job "  - [quoted [list inputs/$case.v inputs/frozen.v.boxes]]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [quoted $::env(EQUIV_LIBS)]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "fine_cells: both"
puts $job "clock_gates: as_enables"
puts $job "clock: [quoted $::env(EQUIV_CLOCKS)]"
puts $job "constants: {[join $constants {, }]}"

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
        fail "the checker did not run: $message"
    }
}
set seconds [expr {[clock seconds] - $start}]

# =============================================================================
# Summary
# =============================================================================

set verdict "no verdict"
catch {set verdict [exec grep -h "Verdict:" $case.out]}
regsub {^(\[[^]]*\] )+} $verdict "" verdict

set difference ""
catch {set difference [exec grep -h -m 1 "Found difference for PO" $case.out]}
regsub {^(\[[^]]*\] )+} $difference "" difference

set lines [list "$top $case against the frozen RTL $::env(EQUIV_FROZEN): exit $code after $seconds s" $verdict]
if {$difference ne ""} {
    lappend lines $difference
}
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
        [format "%-28s %d / %d" "Registers, frozen / present" {*}[dict get $counted stores]]
}

set summary [open $case.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]

# Only exit 0 is a proof, and a known-bad case must give exit 1
if {$expected eq "different"} {
    if {$code != 1} {
        fail "$top $case was expected to differ, exit $code"
    }
} elseif {$code != 0} {
    fail "$top $case is not proved equal to the frozen RTL, see $work/$case.log"
}

# =============================================================================
# synth.tcl : gatesyn synthesis of one level
# =============================================================================

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)

set_thread_count $::env(SYNTH_THREADS)

# =============================================================================
# Libraries
# =============================================================================

# Standard cells first, for the time unit, then the macros
read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

set_dont_use $::env(SYNTH_DONT_USE)

# =============================================================================
# Design
# =============================================================================

set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $module
}

read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_RTL)

# Registers keep their names and polarity, for the register-level checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates stay, also those that are always enabled
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
    set_dont_touch $gates
}

# =============================================================================
# Build
# =============================================================================

synthesize -effort $::env(SYNTH_EFFORT)

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt

write_netlist $out_dir/$top.v

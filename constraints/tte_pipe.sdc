# =============================================================================
# tte_pipe.sdc : receive pipe timing constraints
# =============================================================================

# Sign-off names the mode. Synthesis and layout read the file without one and
# get the functional clocks with the static test inputs free and untimed, so
# that paths through both arms of every scan and BIST multiplexer are built
# and repaired, shift paths for hold as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode build
}

source /opt/signoff/sdc.tcl

# =============================================================================
# Clocks
# =============================================================================

if {$mode eq "shift"} {
    set core_period 10000.0
} else {
    set core_period 678.0
}

create_clock -name core_clk -period $core_period [get_ports core_clk]

set_clock_uncertainty -setup 20.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

# =============================================================================
# Variation
# =============================================================================

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The register files have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]

# =============================================================================
# Test modes
# =============================================================================

# Static test inputs, held by the tester in each mode
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports mbist_en]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 0 [get_ports mbist_en]
} elseif {$mode eq "mbist"} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports mbist_en]
}

# =============================================================================
# Port electrical environment
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# =============================================================================
# Port budgets
# =============================================================================

set outside [at_mean_arrival core_clk]

# Streams, the top's budgets plus what lies between the die pin and the
# pipe's pin (specification, section 4.1): the top's port buffer (45 ps), its
# channel wire (2 ps) and the clock allowance (10 ps). The layout keeps 30 ps
# of setup in hand on them, which the top spends on the clock derates of the
# pipes' latency. Hold of the inputs is the top's to mend, in its channels: a
# 30 ps hold share here met no room beside the input registers, and its
# buffers undid the hold repair of the whole pipe.
if {$mode eq "build"} {
    set stream_margin 30.0
} else {
    set stream_margin 0.0
}
set rx_inputs  [get_ports {rx_tdata[*] rx_tkeep[*] rx_tlast rx_tuser[*] rx_tvalid}]
set tx_outputs [get_ports {tx_tdata[*] tx_tkeep[*] tx_tlast tx_tuser[*] tx_tvalid}]

set_input_delay  {*}$outside -max [expr {365.0 + $stream_margin}] $rx_inputs
set_input_delay  {*}$outside -min 0.0   $rx_inputs
set_output_delay {*}$outside -max [expr {365.0 + $stream_margin}] [get_ports rx_tready]
set_output_delay {*}$outside -min 0.0   [get_ports rx_tready]

set_output_delay {*}$outside -max [expr {330.0 + $stream_margin}] $tx_outputs
set_output_delay {*}$outside -min 0.0   $tx_outputs
set_input_delay  {*}$outside -max [expr {330.0 + $stream_margin}] [get_ports tx_tready]
set_input_delay  {*}$outside -min 0.0   [get_ports tx_tready]

# Lookup, configuration, events and BIST, registered on both sides
set inner_inputs [get_ports {core_rst_n lk_req_credit lk_rsp_* cfg_*}]
set inner_outputs [get_ports {lk_req_valid lk_req_key[*] lk_req_hash[*] ev_* mbist_done mbist_fail mbist_result[*]}]

set_input_delay  {*}$outside -max 339.0 $inner_inputs
set_input_delay  {*}$outside -min 0.0   $inner_inputs
set_output_delay {*}$outside -max 339.0 $inner_outputs
set_output_delay {*}$outside -min 0.0   $inner_outputs

# Scan chain ends, timed in every mode at half the period of the mode. Outside
# shift mode the last flop of each chain still drives its scan_out.
set_input_delay  {*}$outside -max [expr {0.5 * $core_period}] [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.5 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

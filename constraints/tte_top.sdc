# =============================================================================
# tte_top.sdc : top level timing constraints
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
    set reg_period  10000.0
} else {
    set core_period 678.0
    set reg_period  5000.0
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk  -period $reg_period  [get_ports reg_clk]

set_clock_uncertainty -setup 20.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

# =============================================================================
# Variation
# =============================================================================

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The table banks have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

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
# core_clk ports
# =============================================================================

set core_outside [at_mean_arrival core_clk]

# MAC streams
set rx_inputs [get_ports {rx*_tdata[*] rx*_tkeep[*] rx*_tlast rx*_tuser[*] rx*_tvalid}]

set_input_delay  {*}$core_outside -max 305.0 $rx_inputs
set_input_delay  {*}$core_outside -min 0.0   $rx_inputs
set_output_delay {*}$core_outside -max 305.0 [get_ports {rx*_tready}]
set_output_delay {*}$core_outside -min 0.0   [get_ports {rx*_tready}]

# Classifier streams
set tx_outputs [get_ports {tx*_tdata[*] tx*_tkeep[*] tx*_tlast tx*_tuser[*] tx*_tvalid}]

set_output_delay {*}$core_outside -max 270.0 $tx_outputs
set_output_delay {*}$core_outside -min 0.0   $tx_outputs
set_input_delay  {*}$core_outside -max 270.0 [get_ports {tx*_tready}]
set_input_delay  {*}$core_outside -min 0.0   [get_ports {tx*_tready}]

# BIST status
set_output_delay {*}$core_outside -max 339.0 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core_outside -min 0.0   [get_ports {mbist_done mbist_fail}]

# Scan chain ends. The pipes' chains and the top's first three are on core_clk.
set core_scan_in  {}
set core_scan_out {}
for {set bit 0} {$bit < 35} {incr bit} {
    lappend core_scan_in  "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}
set core_scan_in  [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]

set_input_delay  {*}$core_outside -max [expr {0.5 * $core_period}] $core_scan_in
set_input_delay  {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

# =============================================================================
# reg_clk ports
# =============================================================================

set reg_outside [at_mean_arrival reg_clk]

set reg_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$reg_outside -max 2500.0 $reg_inputs
set_input_delay  {*}$reg_outside -min 0.0    $reg_inputs
set_output_delay {*}$reg_outside -max 2500.0 $reg_outputs
set_output_delay {*}$reg_outside -min 0.0    $reg_outputs

# The top's last chain holds the register port's flops
set_input_delay  {*}$reg_outside -max [expr {0.5 * $reg_period}] [get_ports {scan_in[35]}]
set_input_delay  {*}$reg_outside -min 0.0 [get_ports {scan_in[35]}]
set_output_delay {*}$reg_outside -max [expr {0.5 * $reg_period}] [get_ports {scan_out[35]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[35]}]

# =============================================================================
# Asynchronous inputs and clock crossings
# =============================================================================

# Both resets assert asynchronously and are released through synchronizers.
# The bound keeps their skew to the synchronizers within one core cycle.
set_max_delay 678.0 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# Register port words cross as held data qualified by synchronized request and
# acknowledge levels, and reach their far registers within one core cycle.
set_max_delay 678.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 678.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# =============================================================================
# Exceptions
# =============================================================================

# The chain outputs are read by the tester only while shifting. Outside shift
# mode they carry the last functional flop of each chain, which nothing reads.
if {$mode in {func mbist}} {
    set_false_path -to [get_ports {scan_out[*]}]
}

# With scan_en held low the chain inputs reach no register, as the
# equivalence proof of both levels with scan_en at 0 shows. Their paths run
# across the die to the pipes' first chain flops and are not timed here.
if {$mode in {func mbist}} {
    set_false_path -from [get_ports {scan_in[*]}]
}

# While building, the chain ends keep their hold checks. Their setup belongs
# to shift mode, at fifteen times the functional period.
if {$mode eq "build"} {
    set_false_path -setup -from [get_ports {scan_in[*]}]
    set_false_path -setup -to [get_ports {scan_out[*]}]
}

# =============================================================================
# constraints.sdc : clock-path slew limit under a heavy leaf wire
# =============================================================================

create_clock -name clk -period 678.0 [get_ports clk]
set_propagated_clock [all_clocks]

set_max_transition -clock_path 60 [all_clocks]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# The leaf wire is far longer than the buffer can drive
set_load 40.0 [get_nets clk_leaf]

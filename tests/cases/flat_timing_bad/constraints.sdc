# =============================================================================
# constraints.sdc : a period that the chain between the blocks cannot meet
# =============================================================================

create_clock -name clk -period 150.0 [get_ports clk]

set_input_delay  0.0 -clock clk [get_ports data_in]
set_output_delay 0.0 -clock clk [get_ports data_out]

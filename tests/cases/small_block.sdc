# ==============================================================================
#  small_block.sdc                 core clock of the small block
# ==============================================================================

create_clock -name clk_core -period 1111 [get_ports clk_core]
set_input_delay 0 -clock clk_core [get_ports data_in]
set_output_delay 0 -clock clk_core [get_ports data_out]

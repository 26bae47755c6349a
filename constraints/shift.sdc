# ============================================================================
#  shift.sdc                      scan shift mode constraints
# ============================================================================

# Units: ps and fF

# ----------------------------------------------------------------------------
#  Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks hclk]

# ----------------------------------------------------------------------------
#  Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------------
#  Mode
# ----------------------------------------------------------------------------

# Scan test: the reset synchronizer is bypassed by the port
set_case_analysis 1 [get_ports test_mode]

# Scan shift: every scan flop takes SI, every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
#  Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree
# is built, and from the clock edge before it
source /opt/signoff/sdc.tcl
set core_edge   [at_mean_arrival clk_core]
set fabric_edge [at_mean_arrival hclk]

# ----------------------------------------------------------------------------
#  Scan chains
# ----------------------------------------------------------------------------

# Chains 0 to 14 shift on clk_core and chain 15 on hclk, each port with 40%
# of the shift period
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_in  [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set core_scan_out [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set_input_delay  {*}$core_edge   -max 4000 $core_scan_in
set_input_delay  {*}$core_edge   -min 0    $core_scan_in
set_output_delay {*}$core_edge   -max 4000 $core_scan_out
set_output_delay {*}$core_edge   -min 0    $core_scan_out
set_input_delay  {*}$fabric_edge -max 4000 [get_ports {scan_in[15]}]
set_input_delay  {*}$fabric_edge -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_edge -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_edge -min 0    [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
#  Functional ports (clk_core)
# ----------------------------------------------------------------------------

# Held by the tester during shift, with the scan ports' 40% budget
set core_in  [get_ports -filter "direction == input" {rn_* cp_* irq_*}]
set core_out [get_ports -filter "direction == output" {rn_* fr_*}]
set_input_delay  {*}$core_edge -max 4000 $core_in
set_input_delay  {*}$core_edge -min 0    $core_in
set_output_delay {*}$core_edge -max 4000 $core_out
set_output_delay {*}$core_edge -min 0    $core_out

# ----------------------------------------------------------------------------
#  Functional ports (hclk)
# ----------------------------------------------------------------------------

set fabric_in  [get_ports -filter "direction == input" {ahb_* hresetn}]
set fabric_out [get_ports -filter "direction == output" ahb_*]
set_input_delay  {*}$fabric_edge -max 4000 $fabric_in
set_input_delay  {*}$fabric_edge -min 0    $fabric_in
set_output_delay {*}$fabric_edge -max 4000 $fabric_out
set_output_delay {*}$fabric_edge -min 0    $fabric_out

# ----------------------------------------------------------------------------
#  Core reset
# ----------------------------------------------------------------------------

# rst_core_n is asynchronous and, with the synchronizer bypassed, reaches
# the functional flops straight; a bound on its arrival is kept and hold is
# not timed.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_core_n]
# No hold check on the asynchronous reset input
set_false_path -hold -from [get_ports rst_core_n]

# ----------------------------------------------------------------------------
#  Crossings between hclk and clk_core
# ----------------------------------------------------------------------------

# Chains never cross domains, so the only paths between the clocks are the
# handshake crossings of functional mode, with the same bound
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
# The same bound for the acknowledge, read data and core reset copy
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
# Hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
# Hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

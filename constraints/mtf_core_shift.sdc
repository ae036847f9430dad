# ============================================================================
# mtf_core_shift.sdc
# Scan shift mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set shift_period 40.0

create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_apb  -period $shift_period [get_ports clk_apb]

set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold  0.04 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6  [get_clocks clk_apb]
set_clock_uncertainty -hold  0.04 [get_clocks clk_apb]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# Shift: every scan flop takes its scan input and every clock gate is open
# through its test enable.
set_case_analysis 1 [get_ports scan_en]

# Test mode takes each domain's reset from its port, past the synchronizer.
set_case_analysis 1 [get_ports test_mode]

# The resets are held inactive for the whole shift.
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_apb_n]

# ----------------------------------------------------------------------------
# Derates and electrical limits
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set_max_transition 1.2 [current_design]

# Clock nets are built to the ECO revision's 0.8 ns, because the ECO may not
# change the tree.
set_max_transition 0.8 -clock_path [all_clocks]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival
# ----------------------------------------------------------------------------

set core_clock [at_mean_arrival clk_core]
set apb_clock  [at_mean_arrival clk_apb]

# Scan chains
# Chains 0 to 6 shift on clk_core and chain 7 on clk_apb. The tester gets a
# quarter of the shift period on each side.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_clock -max 10.0 $core_scan_inputs
set_input_delay  {*}$core_clock -min 0.0  $core_scan_inputs
set_output_delay {*}$core_clock -max 10.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0  $core_scan_outputs
set_input_delay  {*}$apb_clock  -max 10.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$apb_clock  -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock  -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock  -min 0.0  [get_ports {scan_out[7]}]

# Functional ports
# They keep their functional budgets, so that no port is left unconstrained
# while the chains shift.
set hit_ports [get_ports {hit*_data[*] hit*_valid}]
set_input_delay {*}$core_clock -max 3.3 $hit_ports
set_input_delay {*}$core_clock -min 0.0 $hit_ports
set_input_delay {*}$core_clock -max 4.5 [get_ports bx_sync]
set_input_delay {*}$core_clock -min 0.0 [get_ports bx_sync]

set track_ports [get_ports {trk_data[*] trk_valid}]
set_output_delay {*}$core_clock -max 3.7 $track_ports
set_output_delay {*}$core_clock -min 0.0 $track_ports

set apb_inputs  [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay  {*}$apb_clock -max 9.0 $apb_inputs
set_input_delay  {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 8.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# ----------------------------------------------------------------------------
# Crossing between clk_core and clk_apb
# ----------------------------------------------------------------------------

# No chain crosses the clocks. The functional crossing keeps the bound of
# functional mode (one core cycle, no hold check), since its held words and
# synchronizers work the same way at any pair of asynchronous clocks.
set crossing_bound 8.316
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]

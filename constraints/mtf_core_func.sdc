# ============================================================================
# mtf_core_func.sdc
# Functional mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 8.316
set apb_period  20.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_apb  -period $apb_period  [get_ports clk_apb]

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

# Functional mode holds scan_en and test_mode low.
set_case_analysis 0 [get_ports test_mode]

# The flow leaves scan_en free, so that placement and repair also see the
# shift paths and fix their hold. scan_en is held in both sign-off modes and
# changes only between shift and capture, with a 40 ns shift cycle to
# settle, so the flow bounds its own paths to the scan enables by that.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_max_delay 40.0 -from [get_ports scan_en]
}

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

# Hit links and crossing sync
set hit_ports [get_ports {hit*_data[*] hit*_valid}]
set_input_delay {*}$core_clock -max 3.3 $hit_ports
set_input_delay {*}$core_clock -min 0.0 $hit_ports
set_input_delay {*}$core_clock -max 4.5 [get_ports bx_sync]
set_input_delay {*}$core_clock -min 0.0 [get_ports bx_sync]

# Tracks
set track_ports [get_ports {trk_data[*] trk_valid}]
set_output_delay {*}$core_clock -max 3.7 $track_ports
set_output_delay {*}$core_clock -min 0.0 $track_ports

# APB
set apb_inputs  [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay  {*}$apb_clock -max 9.0 $apb_inputs
set_input_delay  {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 8.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# Test ports
# Chains 0 to 6 shift on clk_core and chain 7 on clk_apb. Their ports carry
# no functional data, so they get a nominal budget here.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_clock -max 2.0 $core_scan_inputs
set_input_delay  {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 2.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay  {*}$apb_clock  -max 2.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$apb_clock  -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock  -max 2.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock  -min 0.0 [get_ports {scan_out[7]}]
set_input_delay  {*}$core_clock -max 2.0 [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_clock -min 0.0 [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_apb_n is asserted asynchronously and released through a two-stage
# synchronizer. rst_core_n reaches only the first stage of a two-stage
# synchronizer without a clear, so the core reset is asserted and released
# just after a clk_core edge, and it crosses to the APB side's synchronizer
# under the bound between the clocks below. The paths from the ports are
# bounded to one core period, so that the APB reset reaches every register
# of its domain within a cycle, and get no hold check, because each port is
# timed from its synchronizer on.
set reset_ports [get_ports {rst_core_n rst_apb_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Crossing between clk_core and clk_apb
# ----------------------------------------------------------------------------

# Register access crosses the clocks by a level request and acknowledge,
# each through a two-flop synchronizer, with address, data and read data held
# in registers that change only while the request is low. A held word is
# stable for two destination cycles before the synchronized request samples
# it, so every crossing path is bounded to one core period and has no hold
# check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]

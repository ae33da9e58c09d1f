# ============================================================================
# func.sdc
# Function-mode constraints, in ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 889  [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]

set_clock_uncertainty -setup 27  [get_clocks clk]
set_clock_uncertainty -hold  10  [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold  10  [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Scan shift and transparent clock gates belong to shift mode. The flow sets
# flow_test_free, so that placement and repair also size the scan-enable tree.
# The controls then arrive at the mean clock arrival like the other ports,
# since counted from the clock pin they drew hold buffers onto their tree.
if {[info exists ::flow_test_free] && $::flow_test_free} {
    source /opt/signoff/sdc.tcl
    set_input_delay {*}[at_mean_arrival clk]     0 [get_ports {scan_en test_mode}]
    set_input_delay {*}[at_mean_arrival cfg_clk] 0 -add_delay [get_ports {scan_en test_mode}]
} else {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge   [at_mean_arrival clk]
set config_edge [at_mean_arrival cfg_clk]

# Features in
set feature_inputs [get_ports {feat_tdata[*] feat_tuser[*] feat_tlast feat_tvalid}]
set_input_delay  {*}$core_edge -max 356 $feature_inputs
set_input_delay  {*}$core_edge -min 0   $feature_inputs
set_output_delay {*}$core_edge -max 356 [get_ports feat_tready]
set_output_delay {*}$core_edge -min 0   [get_ports feat_tready]

# Weight tiles in
set weight_inputs [get_ports {wgt_tdata[*] wgt_tlast wgt_tvalid}]
set_input_delay  {*}$core_edge -max 489 $weight_inputs
set_input_delay  {*}$core_edge -min 0   $weight_inputs
set_output_delay {*}$core_edge -max 489 [get_ports wgt_tready]
set_output_delay {*}$core_edge -min 0   [get_ports wgt_tready]

# Results out
set result_outputs [get_ports {res_tdata[*] res_tlast res_tvalid}]
set_output_delay {*}$core_edge -max 445 $result_outputs
set_output_delay {*}$core_edge -min 0   $result_outputs
set_input_delay  {*}$core_edge -max 445 [get_ports res_tready]
set_input_delay  {*}$core_edge -min 0   [get_ports res_tready]

# Register port
set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$config_edge -max 2000 $register_inputs
set_input_delay  {*}$config_edge -min 0    $register_inputs
set_output_delay {*}$config_edge -max 2000 $register_outputs
set_output_delay {*}$config_edge -min 0    $register_outputs

# Scan ports, sampled by the tester in shift mode only. The nominal 100 ps
# keeps their paths timed in function mode.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_edge   -max 100 $core_scan_inputs
set_input_delay  {*}$core_edge   -min 0   $core_scan_inputs
set_output_delay {*}$core_edge   -max 100 $core_scan_outputs
set_output_delay {*}$core_edge   -min 0   $core_scan_outputs
set_input_delay  {*}$config_edge -max 100 [get_ports {scan_in[7]}]
set_input_delay  {*}$config_edge -min 0   [get_ports {scan_in[7]}]
set_output_delay {*}$config_edge -max 100 [get_ports {scan_out[7]}]
set_output_delay {*}$config_edge -min 0   [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n is asynchronous. It enters its two-flop synchronizer and the gate
# that holds res_tvalid low from the assertion on, so its wires are bounded
# to one core period instead of a clock relation. The input delay of 0 only
# gives the bound a start.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
# No hold relation exists for an asynchronous input
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n is asynchronous and enters only its two-flop synchronizer, so
# its wire is bounded to one configuration period.
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports cfg_rst_n]
# No hold relation exists for an asynchronous input
set_false_path -hold -from [get_ports cfg_rst_n]

# ----------------------------------------------------------------------------
# Crossings between clk and cfg_clk
# ----------------------------------------------------------------------------

# The register request and its held fields cross through a two-flop
# synchronizer. One core period keeps the fields ahead of the synchronized
# request by at least one core cycle.
set_max_delay 889 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# The clocks are asynchronous, so no hold relation exists
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# The acknowledge and its held read data cross back the same way, bounded
# to the same period.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# The clocks are asynchronous, so no hold relation exists
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

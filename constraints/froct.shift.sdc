# Top-level constraints, scan shift

# Core clock at the tester's shift rate
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]

# Ring clock at the same rate
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Variation
# The top has no memory of its own, and the partition's views carry its memories' derate.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold scan shift and test mode on, as the tester does while it loads the chains.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port clocks
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# West samples
set west_inputs [get_ports {smp_data[*] smp_sweep smp_frame}]
set_input_delay {*}$core -max 490 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs

# East volume output
set east_outputs [get_ports {vol_data[*] vol_valid vol_frame vol_line}]
set_output_delay {*}$core -max 400 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# North register ring
set ring_inputs [get_ports {ring_in_valid ring_in_first ring_in_data[*] ring_id[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_first ring_out_data[*]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# South scan chains
# Chains 0 to 70 run on clk and chain 71 on ring_clk. The tester drives and
# strobes each chain 4 ns from the edge.
set scan_budget 4000
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 71} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max $scan_budget [get_ports {scan_in[71]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[71]}]
set_output_delay {*}$ring -max $scan_budget [get_ports {scan_out[71]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[71]}]

# Resets
# rst_n and ring_rst_n are asynchronous and reach only the reset synchronizers' clears.
# Bound each to one core period, so the assertion reaches every synchronizer in one cycle.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The synchronizers release the resets, so the raw pins carry no hold requirement.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring and core crossings
set crossing_bound 888.8
# The write FIFO and read mirror cross through two-flop synchronizers and the words they qualify.
# Bound ring-to-core paths to the functional core period, as in the functional mode.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Bound core-to-ring paths to the functional core period, as in the functional mode.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Partition constraints, functional mode

# Core clock
set clk_period 888.8
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the memories by 10% each way, because their Liberty is a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Hold scan shift and test mode off, as the tester does in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
# The block's timing views are written without these drivers, because
# write_timing_model would count them into every arc.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Spine interface
# Both ends of every path to the top are registers, so 300 ps covers the top's
# register, the spine wire and the skew between the trees.
source /opt/signoff/sdc.tcl
set spine [at_mean_arrival clk]
set spine_in_budget 300
set spine_out_budget 300
set spine_inputs [get_ports {rst_n part_id[*] in_data[*] in_frame ctl_valid ctl_addr[*] ctl_data[*] scan_in[*]}]
set spine_outputs [get_ports {dep_data[*] dep_valid dep_est scan_out[*]}]
set_input_delay {*}$spine -max $spine_in_budget $spine_inputs
set_input_delay {*}$spine -min 0 $spine_inputs
set_output_delay {*}$spine -max $spine_out_budget $spine_outputs
set_output_delay {*}$spine -min 0 $spine_outputs

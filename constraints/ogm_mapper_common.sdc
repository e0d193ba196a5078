# Each mode's file creates its clocks before it reads this one.

# UNCERTAINTY
# Until the tree is built, setup also carries the 60 ps of skew that the tree is planned for, so that placed
# timing is not better than routed timing will be.
set planned_skew 60.0
if {[info exists ::clock_tree_built] && $::clock_tree_built} { set planned_skew 0.0 }
set_clock_uncertainty -setup [expr {28.0 + $planned_skew}] [all_clocks]
set_clock_uncertainty -hold 10.0 [all_clocks]

# PORT GROUPS
set core_inputs [get_ports {tri_tvalid tri_tdata[*] frame_sync grid_tready scan_in[7:0]}]
set core_outputs [get_ports {tri_tready grid_tvalid grid_tdata[*] grid_tlast scan_out[7:0]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[8]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[8]}]
set reset_inputs [get_ports {core_rst_n ring_rst_n}]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# RESETS
set crossing_bound 938.0
# The raw resets are sampled only by the first flop of their reset synchronizer, so each is an asynchronous
# input, bounded to one core period from the pin.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
# Asynchronous reset inputs have no hold relation to either clock.
set_false_path -hold -from $reset_inputs

source flow/common.tcl
source flow/timing.tcl

# The spliced DEF holds the release wiring and the rerouted nets.
read_timing_libraries
read_physical_libraries
read_def $::env(ECO_RESULTS)/eco1_spliced.def
set ::clock_tree_built 1
read_constraints
set_parasitics
set_dont_use [get_lib_cells $dont_use_cells]
step_hook routing

# FILL
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net
}
report_design_area

save_stage 6_final

# PARASITICS AND CONSTRAINTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/6_final.spef
read_spef $results_dir/6_final.spef
write_sdc $results_dir/6_final.sdc
report_clock_figures 6_final
report_clock_layers 6_final
report_timing_figures 6_final

source [file dirname [info script]]/common.tcl

load_stage 1_floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails reach the M9 straps by single-cut stacks of minimum width, which leave M3 to M7 nearly
# free. M8 runs as narrow lines midway between the rails, so the stacks of both nets pass beside
# them, 83 nm from each line's edge.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch [expr {2 * $row_height}] \
    -offset [expr {$row_height / 2.0}] -spacing [expr {$row_height - $mesh_width}] \
    -extend_to_core_ring
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 4.0}] -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns $stack_max_columns \
    -min_width_layers $stack_min_width_layers -split_cuts $stack_split_cuts
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# MACRO GRID
# The macros' M4 supply pins join the M9 straps that cross them.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M9} -max_columns $stack_max_columns \
    -min_width_layers $stack_min_width_layers -split_cuts $stack_split_cuts

pdngen

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage 2_pdn

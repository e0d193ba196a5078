# CLOCKS
# In shift the chip drives core_clk and ring_clk from one test clock, so both trees hang on a single clock and
# every path, scan_en included, is timed within it.
create_clock -name scan_clk -period 10000.0 [get_ports {core_clk ring_clk}]
source [file join [file dirname [info script]] ogm_mapper_common.sdc]
source [file join [file dirname [info script]] grade.tcl]

# CORE INTERFACE
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 5000.0 $core_inputs
set_input_delay {*}$scan_outside -min 0.0 $core_inputs
set_output_delay {*}$scan_outside -max 5000.0 $core_outputs
set_output_delay {*}$scan_outside -min 0.0 $core_outputs

# RING INTERFACE
set_input_delay {*}$scan_outside -max 5000.0 $ring_inputs
set_input_delay {*}$scan_outside -min 0.0 $ring_inputs
set_output_delay {*}$scan_outside -max 5000.0 $ring_outputs
set_output_delay {*}$scan_outside -min 0.0 $ring_outputs

# SCAN ENABLE
set_input_delay {*}$scan_outside -max 5000.0 [get_ports scan_en]
set_input_delay {*}$scan_outside -min 0.0 [get_ports scan_en]

# RESET LAUNCH
set_input_delay 0.0 -clock scan_clk $reset_inputs

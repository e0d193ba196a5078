# CLOCKS
create_clock -name core_clk -period 938.0 [get_ports core_clk]
create_clock -name ring_clk -period 10000.0 [get_ports ring_clk]
source [file join [file dirname [info script]] ogm_mapper_common.sdc]
source [file join [file dirname [info script]] grade.tcl]

# SCAN ENABLE
# Functional mode holds scan_en low, so every scan flop loads D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# CORE INTERFACE
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 420.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_input_delay {*}$core_outside -max 420.0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
set_output_delay {*}$core_outside -max 375.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# RING INTERFACE
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 5000.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# RESET LAUNCH
# A zero delay on the reset pins gives the placer's timer a launch for the bounded path, so their synchronizers
# are not left as unconstrained endpoints. The maximum delay in the common file still sets the bound.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]

# CROSSINGS
# core_clk and ring_clk come from unrelated sources. Every path between them ends in a two-flop synchronizer
# or in data that the four-phase handshake holds, so it is bounded to one core period and has no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The same bound from the ring side into the core synchronizers and the held configuration data.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold between unrelated clocks has no meaning, core to ring.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold between unrelated clocks has no meaning, ring to core.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# DESIGN
set design ogm_mapper
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set results_dir $::env(PNR_RESULTS)
set netlist $::env(PNR_NETLIST)
set sdc_file $::env(PNR_SDC)
set thread_count $::env(PNR_THREADS)

# LIBRARIES
set vt_flavors {R L SL}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_masters {fakeram_256x128 fakeram7_128x64}
set site asap7sc7p5t
set corner SS

# FLOORPLAN
set target_utilization 0.52                ;# cells after scan swap plus macros, over the core
set die_aspect 1.5                         ;# width over height
set core_margin 1.08                       ;# four rows, a multiple of the site and M1 pitch
set row_height 0.27                        ;# the core is a whole number of row pairs high
set bank_master fakeram_256x128
set fifo_master fakeram7_128x64
set output_strip 8.0                       ;# north strip for output registers
set channel_min 20.0                       ;# between the pin edges of a bank pair
set pair_gap 2.16                          ;# between the back edges of neighbouring pairs
set macro_halo 2.16                        ;# rows stay this far from every macro edge
set row_min_width 14.0                     ;# shorter row pieces get no tap, so they are removed
set south_band_min 50.0                    ;# below the bank row, for the FIFO, setup and coverage

# Left bank of pair p is bank p, right bank is p + 4. Both keep their pins on the channel
# side, with clock and address to the south and read data to the north.
set bank_pairs {{0 4} {1 5} {2 6} {3 7}}
set bank_orient_left R180
set bank_orient_right MX

# FIFO halves stack at the south-west corner with their address ends meeting.
set fifo_orient_lower MY
set fifo_orient_upper R180

# PINS
set pin_layers_west {M4 M6}
set pin_layers_north_south {M5 M7}
set west_pins {tri_tvalid tri_tready tri_tdata* frame_sync}
set north_control_pins {grid_tvalid grid_tready grid_tlast}
set ring_pins {ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*}
set ring_pin_span {0.08 0.22}              ;# share of the south edge, west to east
set core_reset_pin_span {0.90 0.95}
set scan_pin_span {0.25 0.88}
set clock_pin core_clk
set clock_pin_layer M7
set clock_pin_inset 2.0                    ;# from the east edge of the die

# POWER
set rail_width 0.018
set mesh_width 0.064                       ;# M8 lines midway between the rails
set strap_width 1.6                        ;# M9
set strap_pitch 5.4                        ;# between M9 straps of one net, less than a channel's rows
set stack_max_columns 1                    ;# one cut a level, so no cut spacing applies in a stack
set stack_min_width_layers {M3 M4 M5 M6 M7 M8}
set stack_split_cuts {M6 0.078 M7 0.078}   ;# V6 cuts 45 nm apart
set cut_pitch_m8_m9 0.114
set grid_pin_layer M9
set layer_resistance {M8 8.4e-3 M9 8.9e-3} ;# the platform gives these layers none

# ROUTING
# M1 holds the cell pins and rails, so signal routing starts on M2.
set signal_layers M2-M7
set clock_layers M6-M7

# PLACEMENT
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25.0                      ;# the tap rule allows 30 um along each well
set place_density 0.62
set place_seed 1

# SCAN
set scan_core_clock core_clk
set scan_core_chains 8
set scan_ring_clock ring_clk
set scan_ring_chain 8                      ;# index of the ring_clk chain on scan_in and scan_out
set scan_band 2.16                         ;# height of the bands that a chain sweeps along
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_cell_map {
    {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} {SDFHx\1_ASAP7_75t_\2}
    {^DFFHQx4_ASAP7_75t_(R|L|SL)$}        {SDFHx4_ASAP7_75t_\1}
}
set scan_output_inverter INVx3_ASAP7_75t_R ;# restores Q behind a scan flop that has only QN
# First stages of synchronizers and the reset synchronizers stay off the chains, because
# their data input is asynchronous to their clock. Flops that sample these ports or a flop of
# the other clock are found by structure as well.
set scan_exclude {*sync.meta* *u_core_reset.* *u_ring_reset.*}
set scan_asynchronous_ports {core_rst_n ring_rst_n}

# CLOCK TREE
# The tree centre lies below the bank row's keep-out. Each arm of the H ends midway between two
# channels and feeds four taps: one in each channel and one in the south band below it.
set clock_centre_drop 6.0                  ;# below the bank row's keep-out
set clock_tap_reach 23.0                   ;# taps above and below the arm ends
set clock_root_inset 1.0                   ;# root buffer west of the clock pin

# SLVT clock cells took about 40 ps off the insertion at SS against LVT, for some 700 cells.
set clock_root_cell BUFx24_ASAP7_75t_SL
set clock_trunk_cell BUFx24_ASAP7_75t_SL
set clock_tap_cell BUFx16f_ASAP7_75t_SL
set clock_macro_cell BUFx12f_ASAP7_75t_SL
set clock_tree_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
    BUFx16f_ASAP7_75t_SL}
set clock_trunk_spacing 2                  ;# multiple of the layer's own spacing
set clock_cluster_size 20
set clock_cluster_diameter 30.0
set ring_delay_cell BUFx4_ASAP7_75t_SL     ;# delays the ring tree to the core tree's insertion
set ring_delay_limit 30                    ;# most buffers in that delay

# REPAIR AFTER THE TREE
set setup_margin 10.0
set hold_margin 5.0

# ROUTING STAGE
set routing_adjustment 0.25                ;# share of routing capacity held back on each layer
set route_iterations 32                    ;# detailed routing rounds before the stage gives up

# ECO STAGE
# The routed database is repaired only where extracted timing misses these.
set eco_setup_margin 0.0
set eco_hold_margin 0.0

# FINAL STAGE
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# CORNERS
set fast_corner FF
set corner_groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} ;# file dates
# The flow's constraints time scan_en as a core input at the func budgets. The shift mode is timed
# as well, because there one test clock drives both trees, so paths between them have a hold check.
set timing_modes [list func $sdc_file shift [file join [file dirname $sdc_file] ogm_mapper_shift.sdc]]

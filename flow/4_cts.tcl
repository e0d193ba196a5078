source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing.tcl

load_stage 3_place

set block [ord::get_db_block]

# SINKS
# The macros' clock pins leave the clock before the tree is built, so that the builder gives them
# no macro tree of their own. They join the register tree afterwards.
set clock_net [[$block findBTerm $clock_pin] getNet]
set macro_clocks {}
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clocks $iterm
        $iterm disconnect
    } else {
        lappend sinks $iterm
    }
}

# TREE POINTS
set channels [channel_boxes]
set bank_bottom [lindex $channels 0 1]
set centre_y [expr {$bank_bottom - $macro_halo - $clock_centre_drop}]
set channel_x [lmap box $channels {expr {([lindex $box 0] + [lindex $box 2]) / 2.0}}]
set west_x [expr {([lindex $channel_x 0] + [lindex $channel_x 1]) / 2.0}]
set east_x [expr {([lindex $channel_x 2] + [lindex $channel_x 3]) / 2.0}]
set centre_x [expr {($west_x + $east_x) / 2.0}]
set pin_box [[lindex [[$block findBTerm $clock_pin] getBPins] 0] getBBox]
set root_x [expr {[to_microns [$pin_box xMin]] - $clock_root_inset}]
set root_y [to_microns [[$block getCoreArea] yMin]]

proc add_clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    # A net never shares its driver's name, which a netlist reader would refuse.
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}

# TRUNK AND H-TREE
# One repeater halves the trunk from the corner, which would otherwise reach the centre with
# nearly the whole clock slew limit.
set root [add_clock_buffer clock_root $clock_root_cell $root_x $root_y $clock_net]
set repeater [add_clock_buffer clock_trunk $clock_trunk_cell [expr {($root_x + $centre_x) / 2.0}] \
    [expr {($root_y + $centre_y) / 2.0}] $root]
set centre [add_clock_buffer clock_centre $clock_trunk_cell $centre_x $centre_y $repeater]
set arms [list \
    [add_clock_buffer clock_arm_west $clock_trunk_cell $west_x $centre_y $centre] \
    [add_clock_buffer clock_arm_east $clock_trunk_cell $east_x $centre_y $centre]]
set trunk_nets [list $root $repeater $centre {*}$arms]

set taps {}
foreach x $channel_x index {0 1 2 3} {
    set arm [lindex $arms [expr {$index / 2}]]
    dict set taps channel$index [add_clock_buffer clock_tap_channel$index $clock_tap_cell \
        $x [expr {$centre_y + $clock_tap_reach}] $arm]
    dict set taps south$index [add_clock_buffer clock_tap_south$index $clock_tap_cell \
        $x [expr {$centre_y - $clock_tap_reach}] $arm]
}

# Sinks in the channels and the output strip take their channel's tap, the rest the south tap
# of the nearest channel. Clock gates get a buffer of their own on the arm, beside the taps, because
# a gate and the tree behind it take about as long as a tap and its tree.
proc nearest {value candidates} {
    set best 0
    set index 0
    foreach candidate $candidates {
        if {abs($candidate - $value) < abs([lindex $candidates $best] - $value)} {
            set best $index
        }
        incr index
    }
    return $best
}

set keepout_y [expr {$bank_bottom - $macro_halo}]
set gates {}
foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set index [nearest [to_microns [$box xCenter]] $channel_x]
    set region [expr {[to_microns [$box yCenter]] >= $keepout_y ? "channel" : "south"}]
    $iterm disconnect
    if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
        dict lappend gates [expr {$index / 2}] $iterm
    } else {
        $iterm connect [dict get $taps $region$index]
    }
}

dict for {arm pins} $gates {
    set x 0.0
    set y 0.0
    foreach iterm $pins {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + [to_microns [$box xCenter]] / [llength $pins]}]
        set y [expr {$y + [to_microns [$box yCenter]] / [llength $pins]}]
    }
    set side [lindex {west east} $arm]
    set net [add_clock_buffer clock_gates_$side $clock_tap_cell $x $y [lindex $arms $arm]]
    foreach iterm $pins {
        $iterm connect $net
    }
}
detailed_placement

create_ndr -name clock_trunk -width *1 -spacing *$clock_trunk_spacing
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_dont_touch [$net getName]
}
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        set_dont_touch [$inst getName]
    }
}

# TREE BUILDER
# Trees are built below the taps, behind each clock gate and on the ring clock.
set tree_nets [lmap net [dict values $taps] {$net getName}]
foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] ne "NULL"} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
lappend tree_nets [[[$block findBTerm $scan_ring_clock] getNet] getName]

clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_tree_cells -root_buf $clock_tap_cell \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# MACROS
# Each macro clock pin gets a leaf buffer of its own beside the nearest register leaf of the ungated
# tree, driven from the same net, so that it does not load that leaf. Leaves behind a clock gate
# are passed over, since the macros are clocked without one.
set leaves {}
set nets [dict values $taps]
while {[llength $nets]} {
    set nets [lassign $nets net]
    set registers 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [$inst findITerm GCLK] ne "NULL"} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            incr registers
        } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
    if {$registers > 0} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend leaves [$iterm getInst]
            }
        }
    }
}

set index 0
foreach iterm $macro_clocks {
    set box [$iterm getBBox]
    set best ""
    foreach driver $leaves {
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set leaf $driver
        }
    }
    $iterm connect [[$leaf findITerm A] getNet]
    lassign [$leaf getLocation] x y
    set buffer [insert_buffer -buffer_cell $clock_macro_cell \
        -load_pins [timing_pin $iterm] -location [list [to_microns $x] [to_microns $y]] \
        -buffer_name clock_macro_$index -net_name clock_macro_${index}_net]
    set_dont_touch $buffer
    incr index
}
detailed_placement

# TIMING AFTER THE TREE
# Port delays now count from the tree's mean arrival, and the setup uncertainty drops the planned
# skew.
set ::clock_tree_built 1
load_scenes
estimate_parasitics -placement

# RING CLOCK DELAY
# In shift one test clock drives both clock pins. Buffers at the ring clock's root bring its mean
# insertion at the slow corner up to the core tree's, so that the paths between the trees and the
# ring ports see about the skew of one tree.
set scene func_$corner
set core_latency [mean_clock_latency $clock_pin $scene]
set ring_latency [mean_clock_latency $scan_ring_clock $scene]
set ring_pin_box [[lindex [[$block findBTerm $scan_ring_clock] getBPins] 0] getBBox]
set ring_x [to_microns [$ring_pin_box xCenter]]
set ring_y [expr {[to_microns [[$block getCoreArea] yMin]] + 1.0}]
set ring_delays 0
set step 0.0
while {$ring_latency + $step / 2.0 < $core_latency} {
    if {$ring_delays == $ring_delay_limit} {
        error "ring clock still [expr {$core_latency - $ring_latency}] ps early after $ring_delays buffers"
    }
    set ring_net [[$block findBTerm $scan_ring_clock] getNet]
    set buffer [insert_buffer -buffer_cell $ring_delay_cell -net [$ring_net getName] \
        -location [list $ring_x $ring_y] -buffer_name clock_ring_delay -net_name clock_ring_delay_net]
    set_dont_touch $buffer
    incr ring_delays
    estimate_parasitics -placement
    set previous $ring_latency
    set ring_latency [mean_clock_latency $scan_ring_clock $scene]
    set step [expr {$ring_latency - $previous}]
}
puts [format "ring clock delay: %d buffers, mean insertion %.1f ps against %.1f ps of the core tree" \
    $ring_delays $ring_latency $core_latency]
detailed_placement

report_clock_figures 4_cts_tree

repair_design
repair_timing -setup -setup_margin $setup_margin

# HOLD
set before [design_cells]
repair_timing -hold -hold_margin $hold_margin
report_added_cells hold [design_cells] $before

detailed_placement
check_placement
global_connect

# CHECKS
estimate_parasitics -placement
report_clock_figures 4_cts
report_timing_figures 4_cts

save_stage 4_cts

# SCENES
# Setup is judged at the slow corner and hold at both. Each pair of mode and corner reads its
# constraints in a mode of the timer's own, so that the aging derate stays at the slow corner as in
# sign-off.

# The kit holds two equal fast RVT SIMPLE files under one library name, so each file is named by
# its group and date.
proc corner_libraries {corner_name} {
    global platform_dir vt_flavors macro_masters corner_groups
    set files {}
    foreach flavor $vt_flavors {
        set tag [dict get {R RVT L LVT SL SLVT} $flavor]
        foreach {group date} $corner_groups {
            set name asap7sc7p5t_${group}_${tag}_${corner_name}_nldm_$date
            lappend files [glob $platform_dir/lib/NLDM/$name.lib*]
        }
    }
    foreach master $macro_masters {
        lappend files $platform_dir/lib/NLDM/$master.lib
    }
    return $files
}

# The router's own settings for a step come from a hook outside the flow, if one is given.
proc step_hook {step} {
    if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/$step.tcl]} {
        uplevel #0 [list source $::env(PNR_HOOKS)/$step.tcl]
    }
}

proc load_scenes {} {
    global timing_modes corner fast_corner dont_use_cells
    step_hook scenes
    set slow_files [lmap library [get_libs *] {get_property $library filename}]
    set fast_files [corner_libraries $fast_corner]
    foreach file $fast_files {
        if {$file ni $slow_files} {
            read_liberty $file
        }
    }
    foreach {mode file} $timing_modes {
        foreach {scene_corner libraries} [list $corner $slow_files $fast_corner $fast_files] {
            set scene ${mode}_$scene_corner
            set_mode $scene
            define_scene $scene -mode $scene -liberty $libraries
            set ::SIGNOFF_CORNER $scene_corner
            read_sdc -mode $scene $file
            if {[info exists ::clock_tree_built] && $::clock_tree_built} {
                set_propagated_clock [all_clocks]
            }
        }
    }
    set ::SIGNOFF_CORNER $corner
    set_mode [lindex $timing_modes 0]_$corner
    set_dont_use [get_lib_cells $dont_use_cells]
}

# CLOCK NETWORK
# Pins from each clock port through buffers, inverters and clock gates to the register and macro
# clock pins.
proc clock_network {{ports {}}} {
    set block [ord::get_db_block]
    if {![llength $ports]} {
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                lappend ports [get_full_name $source]
            }
        }
    }
    set nets {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL"} {
            lappend nets [$bterm getNet]
        }
    }
    set pins {}
    set sinks {}
    set visited {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        lappend visited $net
        foreach iterm [$net getITerms] {
            lappend pins $iterm
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set outputs [lmap pin [$inst getITerms] {
                expr {[$pin isOutputSignal] ? $pin : [continue]}}]
            set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
            if {[$inst findITerm GCLK] ne "NULL"} {
                if {[[$iterm getMTerm] getName] ne "CLK"} continue
                lappend sinks $iterm
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {![[$inst getMaster] isBlock] && [llength $inputs] == 1
                    && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
                lappend nets [[lindex $outputs 0] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $pins $sinks $visited]
}

# The timer names pins without the escapes that the database keeps in instance names.
proc pin_name {iterm} {
    return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc timing_pin {iterm} {
    return [sta::find_pin [pin_name $iterm]]
}

# Latency is taken midway between the early and the late arrival of the rising edge, as sign-off
# takes it.
proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set times {}
    set pattern {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)}
    foreach {match clock early late} [regexp -all -inline $pattern $text] {
        lappend times $clock [expr {($early + $late) / 2.0}]
    }
    return $times
}

proc clock_slew {pin scene} {
    with_output_to_variable text [list report_slews -scenes $scene -digits 3 $pin]
    set worst 0.0
    foreach {match early late} [regexp -all -inline {[\^v] ([\d.]+):([\d.]+)} $text] {
        set worst [expr {max($worst, $early, $late)}]
    }
    return $worst
}

# Mean insertion over the registers and macros behind one clock port.
proc mean_clock_latency {port scene} {
    lassign [clock_network [list $port]] pins sinks
    set times {}
    foreach iterm $sinks {
        if {[[$iterm getInst] findITerm GCLK] ne "NULL"} continue
        foreach {clock time} [clock_arrival [timing_pin $iterm] $scene] {
            lappend times $time
        }
    }
    if {![llength $times]} { error "no clock arrival behind port $port in scene $scene" }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Insertion, skew and the worst slew in the clock network at each corner, macros included.
proc report_clock_figures {stage} {
    global results_dir
    lassign [clock_network] pins sinks
    set report [open $results_dir/$stage.clock.rpt w]
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        set latencies {}
        foreach iterm $sinks {
            if {[[$iterm getInst] findITerm GCLK] ne "NULL"} continue
            set pin [timing_pin $iterm]
            foreach {clock time} [clock_arrival $pin $scene] {
                dict lappend latencies $clock $time
            }
        }
        set worst_slew 0.0
        set worst_pin ""
        foreach iterm $pins {
            set slew [clock_slew [timing_pin $iterm] $scene]
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin [pin_name $iterm]
            }
        }
        dict for {clock times} $latencies {
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set line [format "clock %s %-8s sinks %5d  insertion mean %.1f max %.1f ps  skew %.1f ps" \
                $scene $clock [llength $times] $mean $high [expr {$high - $low}]]
            puts $line
            puts $report $line
        }
        set line [format "clock %s worst slew %.1f ps at %s" $scene $worst_slew $worst_pin]
        puts $line
        puts $report $line
    }
    close $report
}

# AREA
proc master_area {master} {
    return [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
}

# Standard cells by name and area, without taps, fillers and macros.
proc design_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        dict set cells [$inst getName] [master_area $master]
    }
    return $cells
}

proc report_added_cells {what after before} {
    set count 0
    set area 0.0
    dict for {name cell_area} $after {
        if {![dict exists $before $name]} {
            incr count
            set area [expr {$area + $cell_area}]
        }
    }
    set total [tcl::mathop::+ {*}[dict values $after]]
    puts [format "%s cells: %d added, %.1f um2, %.2f%% of cell area %.1f um2" \
        $what $count $area [expr {100.0 * $area / $total}] $total]
}

# Share of the routed clock wire above the leaf buffers that lies on the clock layers. A leaf net
# reaches a register or macro clock pin; nets into buffers and clock gates lie above.
proc report_clock_layers {stage} {
    global results_dir clock_layers
    lassign [clock_network] pins sinks nets
    set leaf_pins {}
    foreach iterm $sinks {
        if {[[$iterm getInst] findITerm GCLK] eq "NULL"} {
            dict set leaf_pins $iterm 1
        }
    }
    set upper {}
    foreach net $nets {
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[dict exists $leaf_pins $iterm]} {
                set leaf 1
            }
        }
        if {!$leaf} {
            lappend upper [$net getName]
        }
    }
    with_output_to_variable text [list report_wire_length -net $upper -detailed_route -verbose]
    regexp {M(\d+)-M(\d+)} $clock_layers -> low high
    set total 0.0
    set on_clock_layers 0.0
    foreach {match layer length} [regexp -all -inline {Layer M(\d+)\s*:\s*([\d.]+)um} $text] {
        set total [expr {$total + $length}]
        if {$layer >= $low && $layer <= $high} {
            set on_clock_layers [expr {$on_clock_layers + $length}]
        }
    }
    set share [expr {$total > 0 ? 100.0 * $on_clock_layers / $total : 0.0}]
    set line [format "clock wire above the leaf buffers: %d nets, %.0f um, %.1f%% on %s" \
        [llength $upper] $total $share $clock_layers]
    puts $line
    set report [open $results_dir/$stage.clock.rpt a]
    puts $report $line
    close $report
}

# SLACK
proc report_timing_figures {stage} {
    global results_dir
    set report [open $results_dir/$stage.slack.rpt w]
    foreach scene [sta::scenes] {
        set figures {}
        foreach side {max min} {
            lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        set line [format "slack %-9s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f ps" \
            [$scene name] {*}$figures]
        puts $line
        puts $report $line
    }
    set cells [design_cells]
    set core [[ord::get_db_block] getCoreArea]
    set fixed 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
            set fixed [expr {$fixed + [master_area $master]}]
        }
    }
    set area [tcl::mathop::+ {*}[dict values $cells]]
    set core_area [expr {[to_microns [$core dx]] * [to_microns [$core dy]]}]
    set line [format "area cells %d, %.1f um2, utilization %.1f%% with taps and macros" \
        [dict size $cells] $area [expr {100.0 * ($area + $fixed) / $core_area}]]
    puts $line
    puts $report $line
    close $report
    report_checks -path_delay max -scenes [lindex [sta::scenes] 0] -group_path_count 10 \
        -format full_clock_expanded > $results_dir/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
        > $results_dir/$stage.hold.rpt
}

proc worst_slack {side} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

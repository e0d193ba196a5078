set views_dir $::env(CHECK_VIEWS)
set design $::env(CHECK_DESIGN)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set flat $::env(CHECK_FLAT)
set loads $::env(CHECK_LOADS)
set slew_limit $::env(CHECK_SLEW_LIMIT)
set checks $::env(CHECK_CHECKS)
set extra_hold $::env(CHECK_EXTRA_HOLD)
set result_file $::env(CHECK_RESULT)
set work_dir [file dirname $result_file]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x128 fakeram7_128x64}
set netlist_file $views_dir/$design.v
set spef_file $views_dir/$design.spef
set sdc_file $views_dir/${design}_${mode}_$corner.sdc

foreach file [list $netlist_file $spef_file $sdc_file] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}

# LIBRARIES
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
foreach flavor {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set files [lsort [glob -nocomplain \
            $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*.lib*]]
        if {![llength $files]} {
            error "no $group $flavor library at corner $corner"
        }
        read_liberty [lindex $files 0]
    }
}

# The macros' views are in ns, so they follow the cells, whose ps set the units.
foreach master $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
}
if {[sta::unit_scale time] != 1e-12} {
    error "time unit is [sta::unit_scale time] s, not ps"
}

# CHIP WRAPPER
# The chip reads the block's netlist as a child instance and drives each clock pin from a clock
# buffer of its own. Every other pin is wired straight to a chip port of the same name.
set file [open $netlist_file]
set text [read $file 400000]
close $file
set start [string first "module $design (" $text]
set end [string first "\n wire " $text $start]
if {$start < 0 || $end < 0 || ![regexp {\(([^)]*)\);(.*)$} [string range $text $start $end] -> port_list declarations]} {
    error "no module header of $design in $netlist_file"
}
set ports [lmap port [split $port_list ","] {string trim $port}]
set declared [regexp -all -inline -line {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);} $declarations]
if {[llength $declared] / 4 != [llength $ports]} {
    error "[llength $ports] ports in the header of $design, [expr {[llength $declared] / 4}] declared"
}
set clock_pins {core_clk ring_clk}
set chip_lines [list "module ${design}_chip ([join $ports {, }]);"]
set connections {}
foreach {line direction width port} $declared {
    lappend chip_lines "  $direction $width $port;"
    if {$port in $clock_pins} {
        lappend chip_lines "  wire ${port}_leaf;"
        lappend chip_lines "  BUFx12f_ASAP7_75t_SL chip_${port}_buffer (.A($port), .Y(${port}_leaf));"
        lappend connections ".$port\(${port}_leaf)"
    } else {
        lappend connections ".$port\($port)"
    }
}
lappend chip_lines "  $design u_block ([join $connections {, }]);" endmodule
set chip_file $work_dir/${design}_chip.v
set file [open $chip_file w]
puts $file [join $chip_lines \n]
close $file

# NETLIST, PARASITICS AND CONSTRAINTS
read_verilog $netlist_file
if {$flat} {
    read_verilog $chip_file
    link_design -hier ${design}_chip
    read_spef -path u_block $spef_file
    set prefix u_block/
} else {
    link_design $design
    read_spef $spef_file
    set prefix ""
}

# The view's constraints name ports and leaf pins only. The chip's copy keeps the ports, which the
# wrapper names alike, and moves every pin under the instance.
set file [open $sdc_file]
set sdc_text [read $file]
close $file
foreach command {get_cells get_nets current_instance} {
    if {[string first $command $sdc_text] >= 0} {
        error "$sdc_file uses $command, which the chip's copy does not move"
    }
}
if {[regexp -all {get_pins } $sdc_text] != [regexp -all {get_pins \{} $sdc_text]} {
    error "$sdc_file names a pin without braces, which the chip's copy does not move"
}
if {$flat} {
    if {![regsub -all -line {^current_design \S+$} $sdc_text "current_design ${design}_chip" sdc_text]} {
        error "no current_design in $sdc_file"
    }
    set sdc_text [string map [list "get_pins \{" "get_pins \{$prefix"] $sdc_text]
}
set run_sdc $work_dir/[expr {$flat ? "chip" : "block"}]_${mode}_$corner.sdc
set file [open $run_sdc w]
puts -nonewline $file $sdc_text
close $file
read_sdc $run_sdc
set_propagated_clock [all_clocks]
if {$extra_hold != 0} {
    foreach clock [all_clocks] {
        set_clock_uncertainty -hold [expr {10.0 + $extra_hold}] $clock
    }
}

# PATHS BETWEEN THE BLOCK'S REGISTERS
# Port paths are the chip's own and are timed against the model, so only register-to-register
# paths inside the block count here. The clock pins' load sets their transition.
set registers [all_registers -edge_triggered]
set data_pins [all_registers -data_pins]
set lines {}
set worst ""
foreach load [expr {$flat ? $loads : 0}] {
    if {$flat} {
        foreach pin $clock_pins {
            set_load $load [get_nets ${pin}_leaf]
        }
    }
    set slews [lmap pin $clock_pins {
        expr {$flat ? [format %.1f [get_property [get_pins $prefix$pin] slew_max_rise]] : "ideal"}}]
    foreach slew $slews pin $clock_pins {
        if {$flat && $slew > $slew_limit} {
            error "a load of $load fF takes $pin to $slew ps at $corner, past the $slew_limit ps limit"
        }
    }
    foreach check $checks {
        set path [lindex [find_timing_paths -path_delay [dict get {setup max hold min} $check] \
            -from $registers -to $data_pins -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} {
            error "no $check path between registers in mode $mode at $corner"
        }
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} {
            error "$check slack '$slack' in mode $mode at $corner is not a number"
        }
        lappend lines [format "%-5s %-6s %-5s %-6s %6.1f %13s %13s %8.2f  %s" $mode $corner $check \
            [expr {$flat ? "chip" : "block"}] $load {*}$slews $slack \
            [get_full_name [get_property $path endpoint]]]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $check]
        }
    }
}
if {$worst eq ""} {
    error "no load and no check given for mode $mode at $corner"
}
set file [open $result_file w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {[lindex $worst 0] < 0} {
    error "internal [lindex $worst 1] slack of [lindex $worst 0] ps in mode $mode at $corner"
}

set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set work_dir $::env(CHECK_WORK)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x128 fakeram7_128x64}

set_thread_count 1

# PORT TIMING
# Path ends are told apart by their capturing clock. The router's timer leaves that clock empty on
# some ends and names their path group instead, which OpenROAD's does not offer.
proc end_group {end} {
    if {[catch {$end path_group_name} group]} {
        set group [get_name [get_property $end endpoint_clock]]
    }
    return $group
}

# Each port is timed against its own clock with zero delay outside, so the figure is the one that
# the model's arc gives: the setup or hold requirement at an input, the late or early clock to
# output time at an output.
proc port_figure {port clock check} {
    set direction [get_property [get_ports $port] direction]
    set side [expr {$check in {setup late} ? "max" : "min"}]
    if {$direction eq "input"} {
        set ends [find_timing_paths -path_delay $side -from [get_ports $port] -group_path_count 1]
    } else {
        set ends [find_timing_paths -path_delay $side -to [get_ports $port] -group_path_count 1]
    }
    foreach end $ends {
        if {[end_group $end] ne $clock} continue
        set slack [get_property $end slack]
        set period [get_property [get_clocks $clock] period]
        set figure [switch -- $check {
            setup - late { expr {$period - $slack} }
            hold { expr {-$slack} }
            early { expr {$slack} }
        }]
        set far [expr {$direction eq "input" ? [get_property $end endpoint] : [get_property $end startpoint]}]
        return [list $figure [get_full_name $far]]
    }
    return {}
}

if {$side eq "layout"} {
    set layout_file $::env(CHECK_LAYOUT)
    set spef_file $::env(CHECK_SPEF)
    set sdc_file $::env(CHECK_SDC)
    set inputs $::env(CHECK_INPUTS)
    set outputs $::env(CHECK_OUTPUTS)
    set slew $::env(CHECK_SLEW)
    set load $::env(CHECK_LOAD)
    foreach file [list $layout_file $spef_file $sdc_file] {
        if {![file readable $file]} {
            error "cannot read $file"
        }
    }

    # LIBRARIES
    # One file a group and flavor, the oldest date as in the platform's lists, as the flow takes
    # them. The macros have a typical view only, which serves every corner.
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
    foreach master $macro_masters {
        read_liberty $platform_dir/lib/NLDM/$master.lib
    }

    # LAYOUT AND PARASITICS
    if {[file extension $layout_file] eq ".odb"} {
        read_db $layout_file
    } else {
        read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
        foreach flavor {R L SL} {
            read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
        }
        foreach master $macro_masters {
            read_lef $platform_dir/lef/$master.lef
        }
        read_def $layout_file
    }
    read_spef $spef_file

    # CONSTRAINTS
    # As for the model, the input drivers are left out. The tree is not declared built, so that
    # the port delays count from the clock pins rather than from a register near the mean arrival.
    # Uncertainty is set to zero on both sides, since the model leaves it to the chip.
    set ::SIGNOFF_CORNER $corner
    rename set_driving_cell set_driving_cell_of_the_constraints
    proc set_driving_cell {args} {}
    read_sdc $sdc_file
    rename set_driving_cell {}
    rename set_driving_cell_of_the_constraints set_driving_cell
    set_propagated_clock [all_clocks]
    set_clock_uncertainty 0 [all_clocks]
    set_input_transition $slew [all_inputs]
    set_load $load [all_outputs]

    # Each port is timed against the clock that captures its worst path, or that its output
    # delay names.
    set ports {}
    foreach port [concat $inputs $outputs] {
        set input [expr {$port in $inputs}]
        set ends [find_timing_paths -path_delay max [expr {$input ? "-from" : "-to"}] [get_ports $port]]
        set groups [lmap end $ends {end_group $end}]
        set clocks [lmap group $groups {expr {[llength [get_clocks -quiet $group]] ? $group : [continue]}}]
        if {![llength $clocks]} {
            error "no path of a clock at $port, only [join $groups {, }]"
        }
        set clock [lindex $clocks 0]
        if {$input} {
            set_input_delay 0 -clock $clock [get_ports $port]
            lappend ports $port $clock {setup hold}
        } else {
            set_output_delay 0 -clock $clock [get_ports $port]
            lappend ports $port $clock {late early}
        }
    }

    # FIGURES
    set figures [open $work_dir/layout.txt w]
    foreach {port clock checks} $ports {
        foreach check $checks {
            set figure [port_figure $port $clock $check]
            if {![llength $figure]} {
                error "no $check path at $port on $clock"
            }
            puts $figures [list $port $clock $check {*}$figure]
        }
    }
    close $figures

    # The model side gets the same clocks, slews, loads and port delays, and the derates that the
    # constraints set on every cell. A chip that reads them derates the block's delay arcs as any
    # cell's, while its setup and hold arcs, which hold the block's own derates, stay as written.
    write_sdc $work_dir/layout.sdc
    set file [open $work_dir/layout.sdc]
    set derates [lsearch -all -inline -regexp [split [read $file] "\n"] {^set_timing_derate [^\[]*$}]
    close $file
    if {![llength $derates]} {
        error "the constraints set no derate"
    }
    set file [open $work_dir/constraints.tcl w]
    puts $file [join $derates "\n"]
    foreach clock [all_clocks] {
        set sources [lmap source [get_property $clock sources] {get_full_name $source}]
        set waveform [lmap edge [$clock waveform] {sta::time_sta_ui $edge}]
        puts $file "create_clock -name [get_name $clock] -period [get_property $clock period]\
            -waveform [list $waveform] \[get_ports [list $sources]\]"
    }
    puts $file "set_propagated_clock \[all_clocks\]"
    puts $file "set_input_transition $slew \[all_inputs\]"
    puts $file "set_load $load \[all_outputs\]"
    foreach {port clock checks} $ports {
        set command [expr {$port in $inputs ? "set_input_delay" : "set_output_delay"}]
        puts $file "$command 0 -clock $clock \[get_ports [list $port]\]"
    }
    close $file

    # A top that holds the block as one cell, with its ports by name and width.
    set widths {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set direction [dict get {INPUT input OUTPUT output INOUT inout} [$bterm getIoType]]
        if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
            set high [expr {[dict exists $widths $base] ? max($index, [lindex [dict get $widths $base] 1]) : $index}]
            dict set widths $base [list $direction $high]
        } else {
            dict set widths $name [list $direction ""]
        }
    }
    set file [open $work_dir/top.v w]
    puts $file "module model_top ([join [dict keys $widths] {, }]);"
    dict for {name entry} $widths {
        lassign $entry direction high
        puts $file [expr {$high eq "" ? "  $direction $name;" : "  $direction \[$high:0\] $name;"}]
    }
    set connections [lmap name [dict keys $widths] {format ".%s(%s)" $name $name}]
    puts $file "  [[ord::get_db_block] getName] u_block ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    puts "layout figures of $corner written to $work_dir"
    exit 0
}

# MODEL SIDE
# The written views, read by a timer of their own, with the layout side's clocks and port delays.
set liberty_file $::env(CHECK_LIBERTY)
set lef_file $::env(CHECK_LEF)
set margin $::env(CHECK_MARGIN)
set table_file $::env(CHECK_TABLE)
foreach file [list $liberty_file $lef_file $work_dir/layout.txt $work_dir/top.v $work_dir/constraints.tcl] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $lef_file
read_liberty $liberty_file
read_verilog $work_dir/top.v
link_design model_top
source $work_dir/constraints.tcl

set file [open $work_dir/layout.txt]
set expected [split [string trim [read $file]] "\n"]
close $file

set failures 0
set lines {}
lappend lines [format "%-6s %-18s %-9s %-6s %9s %9s %7s  %s" corner port clock check model layout diff \
    "register on the layout"]
foreach line $expected {
    lassign $line port clock check layout register
    set figure [port_figure $port $clock $check]
    if {![llength $figure]} {
        lappend lines [format "%-6s %-18s %-9s %-6s %9s %9.1f %7s  %s  FAIL no arc" $corner $port $clock \
            $check - $layout - $register]
        incr failures
        continue
    }
    set model [lindex $figure 0]
    set difference [expr {$model - $layout}]
    set verdict [expr {abs($difference) <= $margin ? "" : "  FAIL"}]
    if {$verdict ne ""} {
        incr failures
    }
    lappend lines [format "%-6s %-18s %-9s %-6s %9.1f %9.1f %+7.1f  %s%s" $corner $port $clock $check \
        $model $layout $difference $register $verdict]
}
lappend lines [format "%s %s: %d of %d figures outside %.1f ps" [file tail $liberty_file] \
    [expr {$failures ? "FAIL" : "PASS"}] $failures [llength $expected] $margin]

set file [open $table_file w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
exit [expr {$failures ? 1 : 0}]

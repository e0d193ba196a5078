set layout_file $::env(CHECK_LAYOUT)
set spef_file $::env(CHECK_SPEF)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set sdc_file $::env(CHECK_SDC)
set checks $::env(CHECK_CHECKS)
set report_file $::env(CHECK_REPORT)
set excerpt_file $::env(CHECK_EXCERPT)
set title $::env(CHECK_TITLE)
set path_count $::env(CHECK_PATHS)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x128 fakeram7_128x64}

foreach file [list $layout_file $spef_file $sdc_file] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}

# LIBRARIES
# One file a group and flavor, the oldest date as in the platform's lists. The macros have a
# typical view only, which serves every corner with the derate that the constraints give it.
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

# LAYOUT, PARASITICS AND CONSTRAINTS
# The SPEF goes in ahead of the constraints, because the port budgets count from the mean clock
# arrival of the built tree.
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
set ::SIGNOFF_CORNER $corner
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set data_inputs [lmap port [all_inputs] {
    expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
set data_outputs [all_outputs]

# The timer leaves the clock of some path ends empty, so ends are told apart by their path group:
# the capturing clock, or "path delay" for the bounds of the crossings and the resets.
proc on_macro {pin} {
    global macro_masters
    return [expr {![$pin is_top_level_port] && [get_property [$pin instance] ref_name] in $macro_masters}]
}

# CLOCK GROUPS
set check_slack {}
set lines {}
lappend lines [format "%-6s %-6s %-6s %-12s %9s %10s %6s %7s %9s" mode corner check group WNS TNS ends \
    failing macros]
foreach check $checks {
    set side [dict get {setup max hold min} $check]
    set groups {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint] {
        set group [$end path_group_name]
        set slack [get_property $end slack]
        if {![dict exists $groups $group]} {
            dict set groups $group {wns 1e30 tns 0.0 ends 0 failing 0 macros 1e30}
        }
        dict with groups $group {
            set wns [expr {min($wns, $slack)}]
            if {$slack < 0} {
                set tns [expr {$tns + $slack}]
                incr failing
            }
            incr ends
            if {[on_macro [get_property $end startpoint]] || [on_macro [get_property $end endpoint]]} {
                set macros [expr {min($macros, $slack)}]
            }
        }
    }
    if {![dict size $groups]} {
        error "no $check path in mode $mode at $corner"
    }
    dict set check_slack $check [tcl::mathfunc::min {*}[lmap {group figures} $groups {dict get $figures wns}]]
    dict for {group figures} $groups {
        dict with figures {
            lappend lines [format "%-6s %-6s %-6s %-12s %9.1f %10.1f %6d %7d %9s" $mode $corner $check \
                $group $wns $tns $ends $failing [expr {$macros < 1e29 ? [format %.1f $macros] : "-"}]]
        }
    }
}
set summary $lines

# PORT PATHS
# Each port's worst path to or from the registers, with a bus taken together under its worst bit.
proc port_slack {port side} {
    set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set worst ""
    set groups {}
    foreach end [find_timing_paths -path_delay $side $option $port -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        lappend groups [$end path_group_name]
    }
    return [list $worst $groups]
}

set buses {}
foreach port [concat $data_inputs $data_outputs] {
    set name [get_full_name $port]
    set base [expr {[regexp {^(.+)\[\d+\]$} $name -> stem] ? $stem : $name}]
    if {![dict exists $buses $base]} {
        dict set buses $base [dict create direction [get_property $port direction] bits 0 groups {}]
    }
    dict set buses $base bits [expr {[dict get $buses $base bits] + 1}]
    foreach check $checks {
        lassign [port_slack $port [dict get {setup max hold min} $check]] slack groups
        foreach group $groups {
            if {$group ni [dict get $buses $base groups]} {
                dict set buses $base groups [concat [dict get $buses $base groups] [list $group]]
            }
        }
        if {$slack eq ""} continue
        if {![dict exists $buses $base $check] || $slack < [lindex [dict get $buses $base $check] 0]} {
            dict set buses $base $check [list $slack $name]
        }
    }
}
set ports {}
set header [format "%-16s %-4s %4s %-20s" port dir bits groups]
foreach check $checks {
    append header [format "  %9s %-18s" $check "worst bit"]
}
lappend ports $header
dict for {base entry} $buses {
    set line [format "%-16s %-4s %4d %-20s" $base [string range [dict get $entry direction] 0 2] \
        [dict get $entry bits] [join [lsort [dict get $entry groups]] ,]]
    foreach check $checks {
        if {[dict exists $entry $check]} {
            lassign [dict get $entry $check] slack name
            append line [format "  %9.1f %-18s" $slack $name]
        } else {
            append line [format "  %9s %-18s" - "no path"]
        }
    }
    lappend ports $line
}

# REPORT
set derates [format "late cell %.4g, late net %.4g, late clock cell %.4g, late clock net %.4g, early %.4g" \
    $::cell_late $::net_late $::clock_cell_late $::clock_net_late $::early]
append derates [format ", macros %.4g late and %.4g early" $::macro_late $::macro_early]
set head [list "Timing of $layout_file with $spef_file" \
    "Mode $mode ($sdc_file), corner $corner, checks: [join $checks {, }]" \
    "Derates: $derates" \
    "Macro paths rest on the macros' typical-only views with the derate above, so they are estimates."]

set report [open $report_file w]
puts $report [join $head "\n"]
puts $report "\nSUMMARY BY CLOCK GROUP (ps; macros is the worst slack of paths that start or end at a macro)\n"
puts $report [join $summary "\n"]
puts $report "\nPORTS (worst slack in ps, and the path groups of the port's paths)\n"
puts $report [join $ports "\n"]
close $report

foreach check $checks {
    set side [dict get {setup max hold min} $check]
    set heading [string toupper $check]
    with_output_to_variable text [list report_checks -path_delay $side -group_path_count $path_count \
        -format full_clock_expanded -fields {slew capacitance} -digits 1]
    with_output_to_variable inputs [list report_checks -path_delay $side -from $data_inputs \
        -group_path_count 3 -format full_clock_expanded -digits 1]
    with_output_to_variable outputs [list report_checks -path_delay $side -to $data_outputs \
        -group_path_count 3 -format full_clock_expanded -digits 1]
    set report [open $report_file a]
    puts $report "\nWORST $heading PATHS, $path_count A GROUP\n\n$text"
    puts $report "\nWORST $heading PATHS FROM INPUTS\n\n$inputs"
    puts $report "\nWORST $heading PATHS TO OUTPUTS\n\n$outputs"
    close $report
}

# EXCERPT
# The summary and the worst path of each check, with its clock paths. The path is printed from its
# endpoint within its own group, so that it is listed alone. -path_group reads a list, so the group
# "path delay" goes in as one element.
set excerpt [open $excerpt_file w]
puts $excerpt "# $title on $layout_file with [file tail $spef_file], mode $mode, corner $corner.\
    The full report is the view [file tail $report_file]. Macro paths rest on the macros' typical-only\
    views and are estimates."
puts $excerpt [join [lrange $head 1 2] "\n"]
puts $excerpt ""
puts $excerpt [join $summary "\n"]
foreach check $checks {
    set side [dict get {setup max hold min} $check]
    set end [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
    with_output_to_variable worst [list report_checks -path_delay $side -to [get_property $end endpoint] \
        -path_group [list [$end path_group_name]] -format full_clock_expanded -digits 1]
    if {[regexp -all {slack \(} $worst] != 1 || ![regexp {(-?[0-9.]+) +slack \(} $worst -> slack]
            || $slack != [format %.1f [dict get $check_slack $check]] || [string match *WARNING* $worst]} {
        error "the worst $check path in mode $mode at $corner was not printed alone with its slack"
    }
    puts $excerpt "\nWorst $check path:\n"
    puts $excerpt [string trim $worst]
}
close $excerpt

puts [join $summary "\n"]

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/scan.tcl

# Each corner's views are written in a session of their own, since with several corners loaded the
# fast model would take the slow clock-to-output times. A session writes either the timing model
# with what goes beside it, or one mode's constraints.
set view_corner $::env(PNR_VIEW_CORNER)
set view_mode $::env(PNR_VIEW_MODE)
set view_sdc $::env(PNR_VIEW_SDC)
set views_dir $::env(PNR_VIEWS)

foreach file [corner_libraries $view_corner] {
    read_liberty $file
}
read_db $results_dir/6_final.odb

# The final stage's parasitics are handed off, so every view is timed with that file.
read_spef $results_dir/6_final.spef

# CONSTRAINTS
# The input drivers stay out of every view, because the model would count the clock port's driver
# into every arc and the chip drives the pins with its own cells.
set ::clock_tree_built 1
set ::SIGNOFF_CORNER $view_corner
rename set_driving_cell set_driving_cell_of_the_constraints
proc set_driving_cell {args} {}
read_sdc $view_sdc
rename set_driving_cell {}
rename set_driving_cell_of_the_constraints set_driving_cell
set_propagated_clock [all_clocks]

# MODE CONSTRAINTS
# Port budgets count from a register clock pin near the tree's mean arrival at this corner, and the
# derates are this corner's, so the chip reads one file for each mode and corner.
if {$view_mode ne "model"} {
    write_sdc -digits 3 $views_dir/${design}_${view_mode}_$view_corner.sdc
} else {

    # TIMING MODEL
    step_hook views
    write_timing_model -library_name ${design}_$view_corner $views_dir/${design}_$view_corner.lib

    # ABSTRACT AND NETLIST
    # The netlist leaves out the fillers, which carry no logic.
    if {$view_corner eq $corner} {
        write_abstract_lef $views_dir/$design.lef
        write_verilog -remove_cells $fill_cells $views_dir/$design.v

        # The abstract names no symmetry, which would hold the block to R0 in the chip's placer.
        # Flipped about either axis, every edge keeps its pins on layers of that edge's direction.
        set file [open $views_dir/$design.lef]
        set text [read $file]
        close $file
        if {![regsub {\n  SIZE [^\n]*\n} $text "&  SYMMETRY X Y ;\n" text]} {
            error "no SIZE in $views_dir/$design.lef"
        }
        set file [open $views_dir/$design.lef w]
        puts -nonewline $file $text
        close $file
    }

    # SCAN CHAINS
    # Each chain is followed back from its output port through the scan flops and the buffers and
    # inverters that repair put on it. A cell holds its scan input, and its QN or an inverter
    # flips the data for the next one.
    if {$view_corner eq $corner} {
        set block [ord::get_db_block]
        set instance_count [llength [$block getInsts]]
        set chain_indices {}
        foreach bterm [$block getBTerms] {
            if {[regexp {^(.+)\[(\d+)\]$} [$bterm getName] -> base index] && $base eq $scan_out_port} {
                lappend chain_indices $index
            }
        }
        set chains {}
        foreach index [lsort -integer $chain_indices] {
            set input "$scan_in_port\[$index\]"
            set output "$scan_out_port\[$index\]"
            set net [[$block findBTerm $output] getNet]
            set steps {}
            while 1 {
                if {$net eq "NULL"} {
                    error "chain $index is open"
                }
                set sources [lmap bterm [$net getBTerms] {
                    expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]}}]
                if {[llength $sources]} {
                    if {$sources ne [list $input]} {
                        error "chain $index starts at [join $sources]"
                    }
                    break
                }
                set drivers [lmap iterm [$net getITerms] {
                    expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
                if {[llength $drivers] != 1} {
                    error "chain $index: net [$net getName] has [llength $drivers] drivers"
                }
                set inst [[lindex $drivers 0] getInst]
                set master [[$inst getMaster] getName]
                if {[$inst findITerm SI] ne "NULL"} {
                    set pin [[[lindex $drivers 0] getMTerm] getName]
                    set steps [linsert $steps 0 [list cell $inst [expr {$pin eq "QN"}]]]
                    set net [[$inst findITerm SI] getNet]
                } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                    set kind [expr {[string match INV* $master] ? "inverter" : "buffer"}]
                    set steps [linsert $steps 0 [list $kind $inst 0]]
                    set net [[$inst findITerm A] getNet]
                } else {
                    error "chain $index passes $master [$inst getName]"
                }
                if {[llength $steps] > $instance_count} {
                    error "chain $index loops"
                }
            }

            # Parity of each cell's content against the scan input, and of the scan output.
            set parity 0
            set cells {}
            foreach step $steps {
                lassign $step kind inst inverts
                if {$kind eq "cell"} {
                    if {![llength $cells]} {
                        set clock [clock_root [$inst findITerm CLK]]
                    }
                    lappend cells [list [string map {\\ ""} [$inst getName]] $parity]
                    set parity [expr {$parity ^ $inverts}]
                } elseif {$kind eq "inverter"} {
                    set parity [expr {$parity ^ 1}]
                }
            }
            if {![llength $cells]} {
                error "chain $index holds no scan flop"
            }
            dict set chains $index [list $input $output $clock $parity $cells]
        }

        # The stitching stage's order must be the one that the layout holds.
        set chain_file $results_dir/3_place.chains
        if {[file exists $chain_file]} {
            set file [open $chain_file]
            set expected {}
            foreach line [split [string trim [read $file]] "\n"] {
                if {[lindex $line 0] eq "chain"} {
                    set index [lindex $line 1]
                    dict set expected $index {}
                } else {
                    dict lappend expected $index [string map {\\ ""} [string trim $line]]
                }
            }
            close $file
            if {[lsort [dict keys $expected]] ne [lsort [dict keys $chains]]} {
                error "$chain_file lists chains [dict keys $expected], the layout [dict keys $chains]"
            }
            dict for {index chain} $chains {
                if {[lmap cell [lindex $chain 4] {lindex $cell 0}] ne [dict get $expected $index]} {
                    error "chain $index differs from $chain_file"
                }
            }
        }

        # A cell marked '!' holds the complement of the cell before it, or of the scan input for the
        # first cell. ScanInversion is 1 where the scan output gives the complement of the scan input.
        set file [open $views_dir/${design}_scan.stil w]
        puts $file "STIL 1.0;\n"
        puts $file "Header \{\n    Title \"$design scan chains\";\n\}\n"
        puts $file "// $scan_enable_port high shifts every chain, low loads the functional data."
        puts $file "// In shift both clock pins must be driven from one test clock."
        puts $file "// '!' marks a cell that holds the complement of the cell before it, or of the scan input.\n"
        set signals [list $scan_enable_port]
        dict for {index chain} $chains {
            lassign $chain input output clock
            if {$clock ni $signals} {
                set signals [linsert $signals 0 $clock]
            }
            lappend signals $input $output
        }
        puts $file "Signals \{"
        foreach signal $signals {
            set direction [expr {[[$block findBTerm $signal] getIoType] eq "INPUT" ? "In" : "Out"}]
            puts $file "    \"$signal\" $direction;"
        }
        puts $file "\}\n"
        puts $file "ScanStructures \{"
        dict for {index chain} $chains {
            lassign $chain input output clock parity cells
            puts $file "    ScanChain \"chain$index\" \{"
            puts $file "        ScanLength [llength $cells];"
            puts $file "        ScanIn \"$input\";"
            puts $file "        ScanOut \"$output\";"
            puts $file "        ScanInversion $parity;"
            puts $file "        ScanMasterClock \"$clock\";"
            puts $file "        ScanCells"
            set previous 0
            foreach cell $cells {
                lassign $cell name cell_parity
                set mark [expr {$cell_parity != $previous ? "! " : ""}]
                puts $file "            $mark\"$name\""
                set previous $cell_parity
            }
            puts $file "        ;"
            puts $file "    \}"
            puts [format "chain %d  %s to %s  length %4d  clock %s  inversion %d" $index $input $output \
                [llength $cells] $clock $parity]
        }
        puts $file "\}"
        close $file
    }

    # CHECKS
    # The session's reports go beside the views, so that the layout's folder is left as it was.
    set results_dir $views_dir/work
    report_clock_figures views_$view_corner
    report_timing_figures views_$view_corner
}

source flow/common.tcl
source flow/timing.tcl
source eco/eco1_settings.tcl

load_stage 6_final
set block [ord::get_db_block]
set db [ord::get_db]
set eco_dir $::env(ECO_RESULTS)

proc is_fill {inst} {
    global fill_cells
    return [expr {[[$inst getMaster] getName] in $fill_cells}]
}

proc is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"}]
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [to_microns [$box xCenter]] [to_microns [$box yCenter]]]
}

proc signal_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Clock source of a register: through buffers and inverters to a port or a clock gate.
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# RELEASE STATE
set release {}
set release_pins {}
foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
        dict set release [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
}
foreach net [signal_nets] {
    dict set release_pins [$net getName] [net_pins $net]
    if {[$net getWire] eq "NULL" && [llength [dict get $release_pins [$net getName]]] > 1} {
        error "release net [$net getName] has no wiring"
    }
}
puts "ECO: [dict size $release] release cells, [dict size $release_pins] signal nets"

# FILL
remove_fillers

# NETLIST UPDATE
# The router's own netlist update, from its hook, keeps every cell that still serves.
step_hook eco1_update

# PORT BUFFERS
# The update connects new gates straight to an input port's net. They move behind the release's
# buffer on that port, so every port keeps its buffer between the pin and the logic.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial]} {
        continue
    }
    set buffer ""
    set moved {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $release [$inst getName]]} {
            lappend moved $iterm
        } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
            set buffer $inst
        }
    }
    if {[llength $moved] == 0} {
        continue
    }
    if {$buffer eq ""} {
        error "input [$bterm getName] feeds new cells and has no release buffer"
    }
    set buffered [[$buffer findITerm Y] getNet]
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $buffered
    }
    puts "ECO: [llength $moved] new pins of [$bterm getName] moved behind [$buffer getName]"
}

# CLOCKS OF NEW REGISTERS
# A new register hangs on the leaf net of the nearest release register with the same clock source,
# not on the source net that the update connected it to.
set leaves {}
foreach inst [$block getInsts] {
    if {[dict exists $release [$inst getName]] && [is_register $inst]} {
        set source [clock_source [$inst findITerm CLK]]
        dict lappend leaves $source [list $inst {*}[location $inst]]
    }
}

proc nearest_register {candidates x y} {
    set best ""
    set best_distance Inf
    foreach candidate $candidates {
        lassign $candidate inst cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

set new_registers {}
foreach inst [$block getInsts] {
    if {![dict exists $release [$inst getName]] && [is_register $inst]} {
        set clock [$inst findITerm CLK]
        set source [clock_source $clock]
        if {![dict exists $leaves $source]} {
            error "new register [$inst getName] has clock source '$source', which no release register has"
        }
        lassign [location $inst] x y
        set neighbour [nearest_register [dict get $leaves $source] $x $y]
        set leaf [[$neighbour findITerm CLK] getNet]
        $clock disconnect
        $clock connect $leaf
        lappend new_registers [$inst getName]
        puts "ECO: new register [$inst getName] ($source) on [$leaf getName] beside [$neighbour getName]"
    }
}

# REPAIR OF THE NEW LOGIC
# Release cells and the nets that the update left alone are held, so buffers and sizes go only on new
# cells and changed nets. Parasitics are placement estimates here; the final stage times the
# extracted layout.
set held_cells [lmap inst [$block getInsts] {expr {[dict exists $release [$inst getName]] ? [$inst getName] : [continue]}}]
set held_nets {}
foreach net [signal_nets] {
    set name [$net getName]
    if {[dict exists $release_pins $name] && [dict get $release_pins $name] eq [net_pins $net]} {
        lappend held_nets $name
    }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
set ::clock_tree_built 1
load_scenes
estimate_parasitics -placement
set before [design_cells]
repair_design
repair_timing -hold -hold_margin $eco1_hold_margin
report_added_cells "ECO repair" [design_cells] $before
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]

# SPARE CELLS
# Clusters follow the logic: weighted bins of the core, one cluster in each lane channel first.
set core [$block getCoreArea]
set core_x [to_microns [$core xMin]]
set core_y [to_microns [$core yMin]]
set columns [expr {int(ceil([to_microns [$core dx]] / $spare_bin))}]
set bins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set weight 1
    foreach pattern $spare_control_units {
        if {[string match $pattern [$inst getName]]} {
            set weight $spare_control_weight
        }
    }
    lassign [location $inst] x y
    set bin [expr {int(($y - $core_y) / $spare_bin) * $columns + int(($x - $core_x) / $spare_bin)}]
    if {![dict exists $bins $bin]} {
        dict set bins $bin {0 0.0 0.0}
    }
    lassign [dict get $bins $bin] total sum_x sum_y
    dict set bins $bin [list [expr {$total + $weight}] [expr {$sum_x + $weight * $x}] [expr {$sum_y + $weight * $y}]]
}

set places {}
foreach box [channel_boxes] {
    lassign $box x1 y1 x2 y2
    lappend places [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
}

# Largest remainder over the bins for the other clusters.
set total 0
dict for {bin figures} $bins {
    incr total [lindex $figures 0]
}
set left [expr {$spare_clusters - [llength $places]}]
set shares {}
set given 0
dict for {bin figures} $bins {
    set quota [expr {double([lindex $figures 0]) * $left / $total}]
    dict set shares $bin [expr {int($quota)}]
    incr given [expr {int($quota)}]
    lappend remainders [list $bin [expr {$quota - int($quota)}]]
}
foreach item [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$left - $given - 1}]] {
    dict incr shares [lindex $item 0]
}
foreach bin [lsort -integer [dict keys $shares]] {
    set count [dict get $shares $bin]
    lassign [dict get $bins $bin] weight sum_x sum_y
    for {set i 0} {$i < $count} {incr i} {
        set x [expr {$sum_x / $weight + ($i - ($count - 1) / 2.0) * $spare_spread}]
        lappend places [list $x [expr {$sum_y / $weight}]]
    }
}

# Spare flops hang on the leaf net of the nearest release register that a plain clock tree drives.
set plain {}
foreach source {core_clk ring_clk} {
    if {[dict exists $leaves $source]} {
        lappend plain {*}[dict get $leaves $source]
    }
}

set spares {}
set cluster 0
foreach place $places {
    lassign $place x y
    set prefix [format "spare_%02d" $cluster]
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
    [$tie findITerm L] connect $tie_net
    set cells [list $tie]
    foreach {kind master count} $spare_cells {
        for {set i 0} {$i < $count} {incr i} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$i]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
                    $iterm connect $tie_net
                }
            }
            if {$kind eq "flop"} {
                set neighbour [nearest_register $plain $x $y]
                [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
            }
            lappend cells $inst
        }
    }
    foreach inst $cells {
        $inst setLocation [to_dbu $x] [to_dbu $y]
        $inst setPlacementStatus PLACED
        lappend spares [$inst getName]
    }
    puts [format "ECO: spare cluster %s at (%.1f, %.1f) um, flops on %s" $prefix $x $y \
        [[[[$block findInst ${prefix}_flop_0] findITerm CLK] getNet] getName]]
    incr cluster
}
puts "ECO: [llength $spares] spare cells in $cluster clusters"

# PLACEMENT
# The release wiring stays, and the router must not move it, so a new cell takes the nearest free
# sites with no release wire on M1 or M2 over them or within the clearance. Release cells are locked,
# and the legalizer only confirms the places.
# Rows are grouped by their height in the core, since macros split some of them into pieces.
set row_pieces {}
set row_height 0
set row_base Inf
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [$box dy]
    set row_base [expr {min($row_base, [$box yMin])}]
    lappend row_pieces [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
}
foreach piece $row_pieces {
    lassign $piece y x1 x2 orient site
    set index [expr {($y - $row_base) / $row_height}]
    dict lappend row_spans $index [list $x1 $x2]
    dict set row_info $index [list $y $orient $site]
}
set row_count [expr {[lindex [lsort -integer [dict keys $row_info]] end] + 1}]

# Taken spans of each row, in database units: cells, and wire shapes on M1 and M2.
set clearance [to_dbu $eco_wire_clearance]
set taken {}
proc take {row_index x1 x2} {
    global taken
    dict lappend taken $row_index [list $x1 $x2]
}
proc rows_of {y1 y2} {
    global row_base row_height row_count
    set first [expr {max(0, ($y1 - $row_base) / $row_height)}]
    set last [expr {min($row_count - 1, ($y2 - 1 - $row_base) / $row_height)}]
    set indices {}
    for {set index $first} {$index <= $last} {incr index} {
        lappend indices $index
    }
    return $indices
}
foreach inst [$block getInsts] {
    if {[dict exists $release [$inst getName]]} {
        set box [$inst getBBox]
        foreach index [rows_of [$box yMin] [$box yMax]] {
            take $index [$box xMin] [$box xMax]
        }
    }
}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set wire_layers {M1 M2 V1}
foreach net [signal_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} {
                continue
            }
        } elseif {[[$shape getTechLayer] getName] ni $wire_layers} {
            continue
        }
        foreach index [rows_of [expr {[$shape yMin] - $clearance}] [expr {[$shape yMax] + $clearance}]] {
            take $index [expr {[$shape xMin] - $clearance}] [expr {[$shape xMax] + $clearance}]
        }
    }
}

# Free spans of each row, with x rounded to whole sites.
set free {}
dict for {index pieces} $row_spans {
    lassign [dict get $row_info $index] y orient site
    set list [expr {[dict exists $taken $index] ? [lsort -integer -index 0 [dict get $taken $index]] : {}}]
    set spans {}
    foreach piece [lsort -integer -index 0 $pieces] {
        lassign $piece x1 x2
        set cursor $x1
        foreach span $list {
            lassign $span a b
            if {$b <= $cursor || $a >= $x2} {
                continue
            }
            if {$a > $cursor} {
                set start [expr {$x1 + (($cursor - $x1 + $site - 1) / $site) * $site}]
                set end [expr {$x1 + (($a - $x1) / $site) * $site}]
                if {$end > $start} {
                    lappend spans [list $start $end]
                }
            }
            set cursor [expr {max($cursor, $b)}]
        }
        if {$cursor < $x2} {
            set start [expr {$x1 + (($cursor - $x1 + $site - 1) / $site) * $site}]
            if {$x2 > $start} {
                lappend spans [list $start $x2]
            }
        }
    }
    dict set free $index $spans
}

proc place_new_cell {inst} {
    global free row_info row_count row_base row_height eco_search_rows
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] x0 y0
    set home [expr {($y0 - $row_base) / $row_height}]
    set best ""
    set best_cost Inf
    for {set step 0} {$step <= $eco_search_rows} {incr step} {
        if {$step * $row_height > $best_cost} {
            break
        }
        foreach index [lsort -unique -integer [list [expr {$home - $step}] [expr {$home + $step}]]] {
            if {![dict exists $free $index]} {
                continue
            }
            set site [lindex [dict get $row_info $index] 2]
            set position 0
            foreach span [dict get $free $index] {
                lassign $span a b
                # No gap of a single site is left on either side.
                set clamped [expr {min(max($x0, $a), $b - $width)}]
                set clamped [expr {$a + (($clamped - $a) / $site) * $site}]
                foreach x [list $clamped $a [expr {$a + 2 * $site}] [expr {$b - $width}] \
                        [expr {$b - $width - 2 * $site}]] {
                    set left [expr {$x - $a}]
                    set right [expr {$b - $x - $width}]
                    if {$left < 0 || $right < 0 || $left == $site || $right == $site} {
                        continue
                    }
                    set cost [expr {abs($x - $x0) + abs($step * $row_height)}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $index $position $x]
                    }
                }
                incr position
            }
        }
    }
    if {$best eq ""} {
        error "no free sites near [$inst getName]"
    }
    lassign $best index position x
    lassign [dict get $row_info $index] y1 orient
    $inst setOrient $orient
    $inst setLocation $x $y1
    $inst setPlacementStatus PLACED
    set spans [dict get $free $index]
    lassign [lindex $spans $position] a b
    set pieces {}
    if {$x > $a} {
        lappend pieces [list $a $x]
    }
    if {$b > $x + $width} {
        lappend pieces [list [expr {$x + $width}] $b]
    }
    dict set free $index [lreplace $spans $position $position {*}$pieces]
    return $best_cost
}

set worst 0
foreach inst [$block getInsts] {
    if {![dict exists $release [$inst getName]]} {
        set worst [expr {max($worst, [place_new_cell $inst])}]
    }
}
puts "ECO: new cells placed clear of the release wiring, farthest [to_microns $worst] um from its start"

# The placer's own legalizer would move cells back under release wires, so the chosen sites are only
# checked.
check_placement

set moved 0
set removed {}
dict for {name state} $release {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend removed $name
    } elseif {[$inst getLocation] ne [lindex $state 0] || [$inst getOrient] ne [lindex $state 1]} {
        incr moved
    }
}
if {$moved > 0} {
    error "$moved release cells moved"
}

# NETS TO ROUTE
# The update took the wiring off the nets that it changed. Leaf nets that gained a register lose
# theirs here, so every changed net is routed whole.
set routed {}
foreach net [signal_nets] {
    set name [$net getName]
    set pins [net_pins $net]
    if {[llength $pins] < 2} {
        continue
    }
    if {![dict exists $release_pins $name] || [dict get $release_pins $name] ne $pins} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend routed $name
    } elseif {[$net getWire] eq "NULL"} {
        lappend routed $name
    }
}

set added [lmap inst [$block getInsts] {expr {[dict exists $release [$inst getName]] ? [continue] : [$inst getName]}}]
set record [open $eco_dir/eco1_edit.txt w]
puts $record "removed [llength $removed]"
foreach name [lsort $removed] { puts $record "  $name" }
puts $record "added [llength $added]"
foreach name [lsort $added] { puts $record "  $name [[[$block findInst $name] getMaster] getName]" }
puts $record "new_registers [llength $new_registers]"
foreach name $new_registers { puts $record "  $name" }
puts $record "nets [llength $routed]"
foreach name [lsort $routed] { puts $record "  $name" }
close $record
puts "ECO: [llength $removed] cells removed, [llength $added] added, [llength $routed] nets to route"

write_db $eco_dir/eco1_edit.odb
write_def $eco_dir/eco1_edit.def

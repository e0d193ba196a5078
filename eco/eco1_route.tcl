# Routing of the changed nets alone, in a session of its own from the edited DEF. Every other net
# with wiring becomes special, its shapes special wires, so the router takes them as fixed and
# neither moves nor rips them, clock trunks included.
source flow/common.tcl
source flow/timing.tcl

read_timing_libraries
read_physical_libraries
set eco_dir $::env(ECO_RESULTS)
read_def $eco_dir/eco1_edit.def
set ::clock_tree_built 1
read_constraints
set_parasitics
set block [ord::get_db_block]

set routed {}
set file [open $eco_dir/eco1_edit.txt]
set section ""
while {[gets $file line] >= 0} {
    if {[regexp {^(\w+) \d+$} $line -> section]} {
        continue
    }
    if {$section eq "nets"} {
        dict set routed [string trim $line] 1
    }
}
close $file

# HELD NETS
proc hold_as_special {net} {
    set wire [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
}

set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    hold_as_special $net
    incr held
}
puts "ECO route: $held nets held as special wiring, [dict size $routed] nets to route"

# ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -critical_nets_percentage 0 -verbose
step_hook routing
step_hook eco1_route

# A new cell whose pin the held wiring shuts in moves to another free site nearby, with every other
# cell locked, and the route starts again. The moves are written out for the splice. The routing
# call and its reading of the shut-in pins come from the router's hook.
set new_cells {}
set file [open $eco_dir/eco1_edit.txt]
set section ""
while {[gets $file line] >= 0} {
    if {[regexp {^(\w+) \d+$} $line -> section]} {
        continue
    }
    if {$section eq "added"} {
        dict set new_cells [lindex $line 0] 1
    }
}
close $file

set steps {{0 0.54} {0 -0.54} {2.16 0} {-2.16 0} {0 1.08} {0 -1.08} {4.32 0.54} {-4.32 -0.54}}
set moved {}
set cells [route_changed_nets $eco_dir $route_iterations]
foreach step $steps {
    if {[llength $cells] == 0} {
        break
    }
    puts "ECO route: pins shut in on [llength $cells] cells: $cells"
    foreach name $cells {
        if {![dict exists $new_cells $name]} {
            error "release cell $name has a pin without access"
        }
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + [to_dbu [lindex $step 0]]}] [expr {$y + [to_dbu [lindex $step 1]]}]
        dict set moved $name 1
    }
    foreach inst [$block getInsts] {
        if {![dict exists $new_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement -max_displacement {10 4}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    global_route -critical_nets_percentage 0
    set cells [route_changed_nets $eco_dir $route_iterations]
}
if {[llength $cells] > 0} {
    error "pins stay shut in after [llength $steps] moves"
}

set file [open $eco_dir/eco1_moved.txt w]
foreach name [dict keys $moved] {
    puts $file $name
}
close $file
puts "ECO route: [dict size $moved] new cells moved for pin access"

write_def $eco_dir/eco1_routed.def

# The new netlist with the release's scan structure: every chain flop takes its release cell and
# its place in the chain, so that the netlist update changes only what the RTL change needs.
source flow/common.tcl

read_timing_libraries
read_physical_libraries
read_verilog $::env(ECO_NETLIST)
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

# RELEASE CELLS
set masters {}
set def [open $::env(ECO_START_DEF)]
set inside 0
while {[gets $def line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
        dict set masters $name $master
    }
}
close $def

# CHAINS
set chains {}
set file [open $::env(ECO_CHAINS)]
while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) \S+ \d+} $line -> index]} {
        set chain $index
        dict set chains $chain {}
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        dict lappend chains $chain $name
    }
}
close $file

set enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
dict for {index names} $chains {
    set input [$block findBTerm "$scan_in_port\[$index\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "$scan_in_port\[$index\]"]
        $input connect $net
    }
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "chain flop $name is not in the new netlist"
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster [dict get $masters $name]] $name]
        foreach pin {D CLK QN} {
            if {[dict exists $nets $pin]} {
                [$flop findITerm $pin] connect [dict get $nets $pin]
            }
        }
        [$flop findITerm SI] connect $net
        [$flop findITerm SE] connect $enable
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "${name}_qn"]
            [$flop findITerm QN] connect $net
        }
        incr swapped
    }

    # The scan output leaves its tie cell for the chain's last flop.
    set output [$block findBTerm "$scan_out_port\[$index\]"]
    set tied [$output getNet]
    $output disconnect
    $output connect $net
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        foreach iterm [$tied getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
    }
}
puts "ECO target: $swapped chain flops take their release cell and chain place"
write_verilog $::env(ECO_TARGET)

source [file join [file dirname [info script]] load.tcl]

# DEAD TIE-OFFS
# Synthesis drives a tied scan output through a tie cell and often a buffer. Once the port has
# left that net, the cells that drove only it are removed, back to the first net with another
# load, so that no leftover driver keeps the port's old net name in the netlist.
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return
        }
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# CLOCK DOMAINS
# A flop's domain is the clock port behind its clock pin, traced back through clock gates and
# buffers. No chain mixes the two domains, so no chain needs a lockup latch.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    error "scan: no clock port behind [[$iterm getInst] getName]"
}

set domains [dict create $core_clock {} $register_clock {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        error "scan: [$inst getName] is clocked from $port"
    }
    set location [$inst getLocation]
    dict lappend domains $port [list [lindex $location 0] [lindex $location 1] $inst]
}

# CHAIN ORDER
# The core flops are cut into vertical strips of equal count, one chain a strip. Each chain runs
# north through the west half of its strip and back south through the east half, so both ends
# stay near the scan pins on the south edge.
proc order_chain {flops} {
    set flops [lsort -integer -index 0 $flops]
    set half [expr {[llength $flops] / 2}]
    set north [lsort -integer -index 1 [lrange $flops 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $flops $half end]]
    return [lmap flop [concat $north $south] {lindex $flop 2}]
}

set chains {}
set core_flops [lsort -integer -index 0 [dict get $domains $core_clock]]
set core_chains [expr {$scan_chains - 1}]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    dict set chains $chain [order_chain [lrange $core_flops $first $last]]
}
dict set chains $register_chain [order_chain [dict get $domains $register_clock]]

# STITCHING
# SDFH has only QN, so every stage inverts and a shift pattern alternates along the chain.
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

set report [open $reports/scan_chains.txt w]
dict for {chain flops} $chains {
    if {![llength $flops]} {
        error "scan: chain $chain has no flops"
    }
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $flops {
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The RTL ties each scan output low, which the last flop of the chain replaces.
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$output getNet]
    $output disconnect
    remove_dead_drivers $tie_net
    $output connect $previous
    puts $report "chain $chain [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
}
close $report

read_constraints $::env(SDC)
check_constrained
write_stage

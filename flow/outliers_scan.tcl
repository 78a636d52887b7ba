source [file join [file dirname [info script]] load.tcl]
source $::env(OUTLIERS_SETTINGS)
source $::env(PATCH)

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CHAINS
# Each chain is traced from its scan input through the scan inputs of its flops, past the
# buffers and inverter pairs that hold and design repair put between two of them.
proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc next_flop {net {depth 0}} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    if {$depth == 16} {
        return "NULL"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set found [next_flop [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
            if {$found ne "NULL"} {
                return $found
            }
        }
    }
    return "NULL"
}

proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst] && [reaches_port [[$inst findITerm Y] getNet] $port]} {
            return 1
        }
    }
    return 0
}

set chains [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {[set flop [next_flop $net]] ne "NULL"} {
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {![reaches_port $net "scan_out\[$chain\]"]} {
        error "scan: chain $chain does not end on scan_out\[$chain\]"
    }
    dict set chains $chain $flops
}

# INSERTION
# Each new flop goes in ahead of the nearest flop of a core chain that has room. Pairs are taken
# nearest first over all new flops, so every chain takes a few and none grows by more than that.
set pairs {}
foreach flop $patch_flops {
    set inst [$block findInst [lindex $flop 0]]
    set here [center $inst]
    dict for {chain flops} $chains {
        if {$chain == $register_chain} continue
        set best {}
        foreach member $flops {
            set there [center $member]
            set gap [expr {abs([lindex $here 0] - [lindex $there 0]) + abs([lindex $here 1] - [lindex $there 1])}]
            if {![llength $best] || $gap < [lindex $best 0]} {
                set best [list $gap $chain $member]
            }
        }
        lappend pairs [list {*}$best $inst]
    }
}

# A link longer than the buffer distance gets a buffer at each end that drives it, so neither the
# old chain flop nor the new one drives the long wire to the other.
set buffer_master [[ord::get_db] findMaster $scan_buffer_cell]
set buffers {}
proc scan_buffer {block net place} {
    global buffer_master buffers
    set index [llength $buffers]
    set buffer [odb::dbInst_create $block $buffer_master "outliers_cell_scan$index"]
    set driven [odb::dbNet_create $block "outliers_net_scan$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $driven
    set master [$buffer getMaster]
    $buffer setLocation [expr {[lindex $place 0] - [$master getWidth] / 2}] [expr {[lindex $place 1] - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    return $driven
}

set added [dict create]
set placed [dict create]
set report [open $reports/outliers_chains.txt w]
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair gap chain member inst
    if {[dict exists $placed [$inst getName]]} continue
    if {[dict exists $added $chain] && [dict get $added $chain] >= $chain_added_flops} continue
    set scan_input [$member findITerm SI]
    set feed [$scan_input getNet]
    set output [[$inst findITerm QN] getNet]
    if {$gap > $scan_buffer_distance * [$block getDbUnitsPerMicron]} {
        set feed [scan_buffer $block $feed [center $member]]
        set output [scan_buffer $block $output [center $inst]]
    }
    set own_input [$inst findITerm SI]
    $own_input disconnect
    $own_input connect $feed
    $scan_input disconnect
    $scan_input connect $output
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect [[$member findITerm SE] getNet]
    dict incr added $chain
    dict set placed [$inst getName] 1
    puts $report [format "flop %-48s chain %2d ahead of %s, %.2f um" [$inst getName] $chain [$member getName] [expr {$gap / 1000.0}]]
}
if {[dict size $placed] != [llength $patch_flops]} {
    error "scan: only [dict size $placed] of [llength $patch_flops] new flops found room in a chain"
}

# The buffers go into the nearest gaps, with every other cell locked.
set locked {}
foreach other [$block getInsts] {
    if {[$other getPlacementStatus] eq "PLACED" && [lsearch -exact $buffers $other] < 0} {
        $other setPlacementStatus LOCKED
        lappend locked $other
    }
}
detailed_placement
foreach other $locked {
    $other setPlacementStatus PLACED
}
check_placement -verbose
puts $report "[llength $buffers] scan buffers"
puts "scan: [dict size $placed] flops into [dict size $added] chains, [llength $buffers] scan buffers"

dict for {chain flops} $chains {
    set grown [expr {[dict exists $added $chain] ? [dict get $added $chain] : 0}]
    puts $report "chain $chain [expr {[llength $flops] + $grown}] flops, $grown added"
}
close $report

read_constraints $::env(SDC)
check_constrained
write_stage

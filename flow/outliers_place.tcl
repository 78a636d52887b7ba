source [file join [file dirname [info script]] load.tcl]
source $::env(OUTLIERS_SETTINGS)
source $::env(PATCH)

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Names of the layout keep the brackets of the flattened hierarchy escaped.
proc plain_name {name} {
    return [string map [list \\ ""] $name]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

set new_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
        lappend new_cells $inst
    }
}
remove_fillers

# LANE ANCHORS
# The detect gate belongs beside the quantizer's output register, where the symbol leaves.
set anchors [dict create]
foreach flop $patch_flops {
    lassign $flop name cell stall
    regexp {^gen_lane\[(\d+)\]} [plain_name $name] -> lane
    if {[dict exists $anchors $lane]} continue
    set points {}
    foreach register [$block getInsts] {
        if {[string match "gen_lane\\\[$lane\\\].u_lane.u_quantizer.out_*" [plain_name [$register getName]]]} {
            lappend points [center $register]
        }
    }
    if {![llength $points]} {
        error "place: no quantizer output register in lane $lane"
    }
    dict set anchors $lane [mean $points]
}

# CLOCK LEAVES
# The lane's branch is everything below the clock gate that drives its STALL register. Each new
# flop takes a leaf of that branch near the anchor, a few flops a leaf.
proc branch_leaves {block clock_net} {
    set net $clock_net
    while {1} {
        set driver [[$net getFirstOutput] getInst]
        if {[string match ICG* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    set leaves {}
    set open [list [[$driver findITerm GCLK] getNet]]
    while {[llength $open]} {
        set net [lindex $open 0]
        set open [lrange $open 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match CKINV* $master]} {
                lappend open [[$inst findITerm Y] getNet]
            } else {
                incr sinks
            }
        }
        if {$sinks} {
            lappend leaves $net
        }
    }
    return $leaves
}

set leaf_use [dict create]
set flop_targets [dict create]
set report [open $reports/outliers_place.txt w]
foreach flop $patch_flops {
    lassign $flop name cell stall
    regexp {^gen_lane\[(\d+)\]} [plain_name $name] -> lane
    set anchor [dict get $anchors $lane]
    set inst [$block findInst $name]
    set name [$inst getName]
    set clock [$inst findITerm CLK]
    if {![info exists lane_leaves($lane)]} {
        set ranked {}
        foreach leaf [branch_leaves $block [$clock getNet]] {
            set driver [[$leaf getFirstOutput] getInst]
            lappend ranked [list [distance [center $driver] $anchor] $leaf]
        }
        set lane_leaves($lane) [lmap pair [lsort -integer -index 0 $ranked] {lindex $pair 1}]
    }
    foreach leaf $lane_leaves($lane) {
        set name_of_leaf [$leaf getName]
        if {![dict exists $leaf_use $name_of_leaf]} {
            dict set leaf_use $name_of_leaf 0
        }
        if {[dict get $leaf_use $name_of_leaf] < $leaf_added_flops} break
    }
    dict incr leaf_use $name_of_leaf
    $clock disconnect
    $clock connect $leaf
    set target [center [[$leaf getFirstOutput] getInst]]
    dict set flop_targets $name $target
    puts $report "flop [$inst getName] leaf $name_of_leaf at [lmap v $target {format %.2f [expr {$v / 1000.0}]}]"
}

# SEED PLACES
# A read term's OR gate sits at its read data flop and a new flop at its leaf. Every other new
# gate is moved in rounds to the mean of its input drivers and its loads, which settles the
# detect gate near the symbol's register and the incrementer between its flops.
set places [dict create]
foreach inst $new_cells {
    set name [$inst getName]
    if {[dict exists $flop_targets $name]} {
        dict set places $name [dict get $flop_targets $name]
    } elseif {[string match outliers_cell_or* $name]} {
        set data_net [[$inst findITerm Y] getNet]
        foreach iterm [$data_net getITerms] {
            if {![$iterm isOutputSignal]} {
                dict set places $name [center [$iterm getInst]]
            }
        }
    } else {
        dict set places $name [dict get $anchors 0]
    }
}

proc neighbour_points {inst places} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$iterm isOutputSignal]} {
            set others [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? [continue] : $other}}]
        } else {
            set driver [$net getFirstOutput]
            set others [expr {$driver eq "NULL" ? {} : [list $driver]}]
        }
        foreach other $others {
            set neighbour [$other getInst]
            set name [$neighbour getName]
            if {[dict exists $places $name]} {
                lappend points [dict get $places $name]
            } else {
                lappend points [center $neighbour]
            }
        }
    }
    return $points
}

for {set round 0} {$round < $spread_rounds} {incr round} {
    foreach inst $new_cells {
        set name [$inst getName]
        if {[dict exists $flop_targets $name] || [string match outliers_cell_or* $name]} continue
        set points [neighbour_points $inst $places]
        if {[llength $points]} {
            dict set places $name [mean $points]
        }
    }
}

foreach inst $new_cells {
    lassign [dict get $places [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# LEGALIZATION
# Every 1.0 cell is locked, so only the new cells move into the gaps that the fill left.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set worst 0
foreach inst $new_cells {
    set name [$inst getName]
    set moved [expr {[distance [dict get $places $name] [center $inst]] / 1000.0}]
    set worst [expr {max($worst, $moved)}]
    lassign [center $inst] x y
    puts $report [format "cell %-48s %-24s %8.2f %8.2f moved %6.2f" $name [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] $moved]
}
dict for {lane anchor} $anchors {
    puts $report "anchor lane $lane [lmap v $anchor {format %.2f [expr {$v / 1000.0}]}]"
}
close $report
puts [format "place: %d new cells legalized, the farthest %.2f um from its seed" [llength $new_cells] $worst]

write_stage

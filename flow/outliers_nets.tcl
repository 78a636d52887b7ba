# The cells of the patch, and those that a repair adds after it, which take the names below.
proc patch_cells {block patch_flops} {
    set cells {}
    foreach flop $patch_flops {
        lappend cells [$block findInst [lindex $flop 0]]
    }
    foreach inst [$block getInsts] {
        if {[string match outliers_cell* [$inst getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

proc overlaps {a b} {
    return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] \
        && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

# Nets on a pin of the given cells, and nets with a wire or via on M1 or M2 over one of them,
# as a dictionary from net name to the reason. Nets already in the dictionary are kept.
proc nets_to_reroute {block cells reroute} {
    global access_margin
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $reroute [$net getName]]} {
                dict set reroute [$net getName] pin
            }
        }
    }

    set margin [expr {round($access_margin * [$block getDbUnitsPerMicron])}]
    set bin_size 10000
    foreach inst $cells {
        set box [$inst getBBox]
        set cell_box [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        for {set x [expr {[lindex $cell_box 0] / $bin_size}]} {$x <= [lindex $cell_box 2] / $bin_size} {incr x} {
            for {set y [expr {[lindex $cell_box 1] / $bin_size}]} {$y <= [lindex $cell_box 3] / $bin_size} {incr y} {
                lappend bins($x,$y) $cell_box
            }
        }
    }

    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $reroute [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set extent [$wire getBBox]
        set candidates {}
        for {set x [expr {[$extent xMin] / $bin_size}]} {$x <= [$extent xMax] / $bin_size} {incr x} {
            for {set y [expr {[$extent yMin] / $bin_size}]} {$y <= [$extent yMax] / $bin_size} {incr y} {
                if {[info exists bins($x,$y)]} {
                    lappend candidates {*}$bins($x,$y)
                }
            }
        }
        if {![llength $candidates]} continue
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set layer [[[$shape getTechVia] getBottomLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer ni {M1 M2}} continue
            set piece [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            foreach cell_box $candidates {
                if {[overlaps $piece $cell_box]} {
                    dict set reroute [$net getName] over
                    break
                }
            }
            if {[dict exists $reroute [$net getName]]} break
        }
    }
    return $reroute
}

proc destroy_wires {block reroute} {
    dict for {name why} $reroute {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

proc count_reasons {reroute} {
    set counts [dict create pin 0 over 0 changed 0]
    dict for {name why} $reroute {
        dict incr counts $why
    }
    return $counts
}

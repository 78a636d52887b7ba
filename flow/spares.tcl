source [file join [file dirname [info script]] load.tcl]

# SPARE CELLS
# Groups of spare cells on a regular grid over the core, so that a later change of a few gates
# and flops can be made in the metal and via layers alone. The stage runs after global placement
# and before scan stitching: each group is put on the nearest free stretch of row to its grid
# point, fixed there, and detailed placement then legalizes the logic around it.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# GROUP ORDER IN THE ROW
# A kind with two or more cells puts half of them in each half of the group, the west half in the
# order of the settings and the east half mirrored, so that a cell beside either end of the group
# has every kind within half the group's width. Kinds with one cell stand in the middle.
set west {}
set middle {}
foreach {kind count} $spare_group {
    if {$count == 1} {
        lappend middle $kind
        continue
    }
    for {set index 0} {$index < $count / 2} {incr index} {
        lappend west $kind
    }
    if {$count % 2} {
        lappend middle $kind
    }
}
set order [concat $west $middle [lreverse $west]]

set masters {}
set group_width 0
foreach kind $order {
    if {![dict exists $masters $kind]} {
        set master [[ord::get_db] findMaster $kind$spare_suffix]
        if {$master eq "NULL"} {
            error "spares: no cell $kind$spare_suffix"
        }
        dict set masters $kind $master
    }
    incr group_width [[dict get $masters $kind] getWidth]
}
if {[llength $order] != [tcl::mathop::+ {*}[dict values [dict create {*}$spare_group]]]} {
    error "spares: the group order lost cells"
}

# OBSTACLES
# Macros with their halos, placement blockages (the hold room beside the SRAM pins) and every
# cell already fixed, such as the taps. The placer's cells are not obstacles: they are legalized
# around the groups later.
set obstacles {}
set keepouts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set halo [$inst getHalo]
        set margins [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
        lappend keepouts [list [expr {[$box xMin] - [lindex $margins 0]}] [expr {[$box yMin] - [lindex $margins 1]}] \
            [expr {[$box xMax] + [lindex $margins 2]}] [expr {[$box yMax] + [lindex $margins 3]}]]
    } elseif {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set obstacles [concat $obstacles $keepouts]

# FREE STRETCHES
# Rows at one height form a level. Each level keeps its free stretches {x0 x1 row}, and a placed
# group is taken out of them.
proc subtract {spans x0 x1} {
    set kept {}
    foreach span $spans {
        lassign $span a b row
        if {$x1 <= $a || $x0 >= $b} {
            lappend kept $span
            continue
        }
        if {$x0 > $a} {
            lappend kept [list $a $x0 $row]
        }
        if {$x1 < $b} {
            lappend kept [list $x1 $b $row]
        }
    }
    return $kept
}

proc block_out {x0 y0 x1 y1} {
    global free heights row_height
    foreach level $heights {
        if {$level < $y1 && $level + $row_height > $y0} {
            dict set free $level [subtract [dict get $free $level] $x0 $x1]
        }
    }
}

set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set free {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend free [$box yMin] [list [$box xMin] [$box xMax] $row]
}
set heights [lsort -integer [dict keys $free]]
foreach level $heights {
    dict set free $level [lsort -integer -index 0 [dict get $free $level]]
}
foreach obstacle $obstacles {
    block_out {*}$obstacle
}

# SHAPES
# A group stands in one row. A moved group may fold into up to spare_fold_rows stacked rows, so
# that it fits a channel between macros. The order is cut into runs of about equal width.
proc fold {order masters levels} {
    global site_width
    set total 0
    foreach kind $order {
        incr total [[dict get $masters $kind] getWidth]
    }
    set limit [expr {(($total / $levels + $site_width - 1) / $site_width) * $site_width}]
    while 1 {
        set runs {{}}
        set width 0
        foreach kind $order {
            set cell [[dict get $masters $kind] getWidth]
            if {$width + $cell > $limit && [llength [lindex $runs end]]} {
                lappend runs {}
                set width 0
            }
            lset runs end [concat [lindex $runs end] [list $kind]]
            incr width $cell
        }
        if {[llength $runs] <= $levels} {
            return [list $limit $runs]
        }
        incr limit $site_width
    }
}

proc intersect {first second} {
    set common {}
    foreach one $first {
        foreach other $second {
            set low [expr {max([lindex $one 0], [lindex $other 0])}]
            set high [expr {min([lindex $one 1], [lindex $other 1])}]
            if {$high > $low} {
                lappend common [list $low $high]
            }
        }
    }
    return $common
}

# The best place for a shape of this width on this many stacked levels: {cost x bottom level}.
proc best_place {width levels x y} {
    global free heights row_height site_width origin
    set best {}
    for {set index 0} {$index + $levels <= [llength $heights]} {incr index} {
        set bottom [lindex $heights $index]
        set dy [expr {abs($bottom + $levels * $row_height / 2 - $y)}]
        if {$best ne "" && $dy >= [lindex $best 0]} continue
        if {[lindex $heights [expr {$index + $levels - 1}]] != $bottom + ($levels - 1) * $row_height} continue
        set spans [lmap span [dict get $free $bottom] {lrange $span 0 1}]
        for {set level 1} {$level < $levels} {incr level} {
            set spans [intersect $spans [lmap span [dict get $free [expr {$bottom + $level * $row_height}]] {lrange $span 0 1}]]
        }
        foreach span $spans {
            lassign $span x0 x1
            set first [expr {$origin + (($x0 - $origin + $site_width - 1) / $site_width) * $site_width}]
            set last [expr {$origin + (($x1 - $width - $origin) / $site_width) * $site_width}]
            if {$last < $first} continue
            set wanted [expr {$origin + round(double($x - $width / 2 - $origin) / $site_width) * $site_width}]
            set place [expr {min(max($wanted, $first), $last)}]
            set cost [expr {$dy + abs($place + $width / 2 - $x)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $place $bottom]
            }
        }
    }
    return $best
}

proc row_at {level x} {
    global free
    foreach span [dict get $free $level] {
        lassign $span x0 x1 row
        if {$x >= $x0 && $x < $x1} {
            return $row
        }
    }
    error "spares: no row at $x on level $level"
}

# GRID
set origin [$core xMin]
set pitch_x [expr {double([$core xMax] - [$core xMin]) / $spare_columns}]
set pitch_y [expr {double([$core yMax] - [$core yMin]) / $spare_rows}]
set clock_net [[$block findBTerm $core_clock] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable_net eq "NULL"} {
    error "spares: no net on $core_clock or scan_en"
}

set table [open $reports/spares.tsv w]
puts $table "instance\tmaster\tgroup\tcolumn\trow\tx_um\ty_um\torient"
set summary [open $reports/spares.txt w]
set moved 0
set worst_distance 0.0
set area 0
for {set grid_row 0} {$grid_row < $spare_rows} {incr grid_row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set group [format "g%02d" [expr {$grid_row * $spare_columns + $column}]]
        set x [expr {round($origin + ($column + 0.5) * $pitch_x)}]
        set y [expr {round([$core yMin] + ($grid_row + 0.5) * $pitch_y)}]

        # A group whose grid point falls on a macro, its halo or the hold room is a moved group.
        set kept_out 0
        foreach keepout $keepouts {
            lassign $keepout x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set kept_out 1
                incr moved
                break
            }
        }

        # The nearest free place, by Manhattan distance from the grid point to the group's centre.
        set best {}
        for {set levels 1} {$levels <= ($kept_out ? $spare_fold_rows : 1)} {incr levels} {
            lassign [fold $order $masters $levels] width runs
            set place [best_place $width [llength $runs] $x $y]
            if {$place ne "" && ($best eq "" || [lindex $place 0] < [lindex $best 0])} {
                set best [concat $place [list $width $runs]]
            }
        }
        if {$best eq ""} {
            error "spares: no free row for group $group"
        }
        lassign $best cost place bottom width runs
        set distance [expr {double($cost) / $dbu}]
        set worst_distance [expr {max($worst_distance, $distance)}]
        puts $summary [format "group %s column %d row %d grid point (%.3f, %.3f) centre %.3f um away in %d rows%s" \
            $group $column $grid_row [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $distance [llength $runs] \
            [expr {$kept_out ? ", its grid point kept out" : ""}]]

        # CELLS
        set tie_net [odb::dbNet_create $block "spare_${group}_tie_lo"]
        set cells {}
        set count {}
        set level $bottom
        foreach run $runs {
            set row [row_at $level $place]
            set at $place
            foreach kind $run {
                dict incr count $kind
                set master [dict get $masters $kind]
                set name [format "spare_%s_%s_%d" $group [string tolower $kind] [dict get $count $kind]]
                set inst [odb::dbInst_create $block $master $name]
                $inst setOrient [$row getOrient]
                $inst setLocation $at $level
                $inst setPlacementStatus FIRM
                incr at [$master getWidth]
                incr area [expr {[$master getWidth] * [$master getHeight]}]
                lappend cells $inst
                puts $table [format "%s\t%s\t%s\t%d\t%d\t%.3f\t%.3f\t%s" $name [$master getName] $group $column $grid_row \
                    [expr {double($at - [$master getWidth]) / $dbu}] [expr {double($level) / $dbu}] [$row getOrient]]
            }
            incr level $row_height
        }
        block_out $place $bottom [expr {$place + $width}] $level

        # TIES AND CLOCK
        # Gate inputs and flop data on the group's low tie, gate outputs and the high tie open.
        # Flops on the ungated core clock and the scan enable, their scan input on their own QN
        # until the chains are stitched, like every other scan flop.
        foreach inst $cells {
            set kind [[$inst getMaster] getName]
            if {[string match TIELO* $kind]} {
                [$inst findITerm L] connect $tie_net
            } elseif {[string match SDFH* $kind]} {
                set output [odb::dbNet_create $block "[$inst getName]_qn"]
                [$inst findITerm QN] connect $output
                [$inst findITerm SI] connect $output
                [$inst findITerm D] connect $tie_net
                [$inst findITerm SE] connect $scan_enable_net
                [$inst findITerm CLK] connect $clock_net
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie_net
                    }
                }
            }
            # Repair and buffering leave the gates and ties alone. Flops stay free, since the
            # tree builder stops on a flop it may not touch.
            if {![string match SDFH* $kind]} {
                $inst setDoNotTouch 1
            }
        }
        $tie_net setDoNotTouch 1
    }
}
close $table

set groups [expr {$spare_rows * $spare_columns}]
puts $summary [format "%d groups of %d cells, %d cells, %.1f um2, %.3f um of row a group, %d groups moved off kept-out grid points, farthest centre %.3f um from its point" \
    $groups [llength $order] [expr {$groups * [llength $order]}] [expr {double($area) / $dbu / $dbu}] \
    [expr {double($group_width) / $dbu}] $moved $worst_distance]
close $summary
puts [exec tail -1 $reports/spares.txt]

global_connect
check_supplies $block
read_constraints $::env(SDC)
check_constrained
write_stage

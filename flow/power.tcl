source [file join [file dirname [info script]] load.tcl]

# SUPPLIES
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 and a mesh on M8 and M9 only, with no strap on M3 to M7. The grid builder
# reaches rails only from the first strap layer above them, and a horizontal M8 would leave every
# rail between its straps unconnected. M8 and M9 swap their preferred directions while the grid is
# built, so vertical M8 straps cross the rails and the SRAMs' horizontal M4 stripes, and
# horizontal M9 straps cross M8. No signal is routed on either layer.
set tech [ord::get_db_tech]
[$tech findLayer M8] setDirection VERTICAL
[$tech findLayer M9] setDirection HORIZONTAL

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M8 -width $mesh_width_m8 -pitch $mesh_pitch_m8 -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch_m9 -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M8} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $stack_cut_pitch

# SRAM GRID
# The histogram SRAM is narrower than the core mesh pitch, so each SRAM gets its own M8 straps at
# a pitch that crosses it several times, down to its M4 supply stripes.
# The core straps that the grid cuts end a wide-wire spacing short of its halo. Above and below
# the SRAM that halo is kept narrower than the row cut, so those straps still reach the rails of
# the nearest rows wherever the outline puts the macro, with whole via stacks.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $plane_master $histogram_master] \
    -halo [list $macro_halo $sram_grid_halo $macro_halo $sram_grid_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer M8 -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {M4 M8} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch $stack_cut_pitch

file delete $reports/failed_vias.rpt
tee -variable grid_log [list pdngen -failed_via_report $reports/failed_vias.rpt]
[$tech findLayer M8] setDirection HORIZONTAL
[$tech findLayer M9] setDirection VERTICAL
if {[file exists $reports/failed_vias.rpt]} {
    error "power: vias that could not be made are listed in $reports/failed_vias.rpt"
}
if {[regexp {PDN-0257[^\n]*} $grid_log rails]} {
    error "power: rails beside a macro reach no strap: $rails"
}

# MULTI-CUT V5
# The kit's M6_M5 rule spaces V5 cuts 0.308 um apart so that routing gets single cuts, and the
# grid builder therefore puts one cut in every stack, where the rest of the stack has five or
# more. Each single cut is replaced by a via of our own with a cut under every V6 cut of the
# stack, each cut exactly as tall as the M6 landing (the kit wants V5 as wide as M6) and 0.09 um
# from the next, inside the M5 landing of the V4 array below.
set v5_layer [$tech findLayer V5]
set m5_layer [$tech findLayer M5]
set m6_layer [$tech findLayer M6]
set cut_half_width 12
set cut_enclosure 11

proc via_boxes {via layer} {
    set found {}
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer} {
            lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $found
}

set replaced 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        set single {}
        set stack [dict create]
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL"} continue
            set bottom [[$via getBottomLayer] getName]
            if {$bottom eq "M5"} {
                lappend single [list $box {*}[$box getViaXY] [$box getWireShapeType]]
            } else {
                dict set stack $bottom,[join [$box getViaXY] ,] $via
            }
        }
        foreach item $single {
            lassign $item box x y shape
            if {![dict exists $stack M6,$x,$y] || ![dict exists $stack M4,$x,$y]} {
                error "power: V5 at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) on $net_name has no V4 or V6 array in its stack"
            }
            set upper [dict get $stack M6,$x,$y]
            set lower [dict get $stack M4,$x,$y]
            set key "[$lower getName]/[$upper getName]"
            if {![info exists multi_cut($key)]} {
                set v6_cuts [via_boxes $upper V6]
                lassign [lindex [via_boxes $upper M6] 0] m6_x1 m6_y1 m6_x2 m6_y2
                lassign [lindex [via_boxes $lower M5] 0] m5_x1 m5_y1 m5_x2 m5_y2
                if {$m6_y2 - $m6_y1 != 32} {
                    error "power: the M6 landing of stack $key is [expr {$m6_y2 - $m6_y1}] nm tall, not one V5 cut"
                }
                set centers [lsort -integer [lmap cut $v6_cuts {expr {([lindex $cut 0] + [lindex $cut 2]) / 2}}]]
                set new [odb::dbVia_create $block "via5_6_multi_[array size multi_cut]"]
                foreach center $centers {
                    odb::dbBox_create $new $v5_layer [expr {$center - $cut_half_width}] $m6_y1 \
                        [expr {$center + $cut_half_width}] $m6_y2
                }
                set left [expr {[lindex $centers 0] - $cut_half_width - $cut_enclosure}]
                set right [expr {[lindex $centers end] + $cut_half_width + $cut_enclosure}]
                if {$left < $m5_x1 || $right > $m5_x2 || $m6_y1 < $m5_y1 || $m6_y2 > $m5_y2} {
                    error "power: the V5 cuts of stack $key do not fit its M5 landing"
                }
                odb::dbBox_create $new $m5_layer $left $m5_y1 $right $m5_y2
                odb::dbBox_create $new $m6_layer $m6_x1 $m6_y1 $m6_x2 $m6_y2
                set multi_cut($key) $new
            }
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $multi_cut($key) $x $y $shape
            incr replaced
        }
    }
}
puts "power: $replaced single V5 cuts replaced by [array size multi_cut] multi-cut vias"

# SRAM FEEDS
# An SRAM that only one M9 strap of a supply crosses draws that supply's current through one
# row of V8 cuts. Its M8 straps of that supply are carried past the SRAM's edge to the next M9
# strap of the same supply, and get a V8 array there. An extension stops short of any M8 shape
# that it would run beside within the M8 spacing of long straps.
if {[info exists sram_feed_masters] && [llength $sram_feed_masters]} {
    set m8_layer [$tech findLayer M8]
    set m9_layer [$tech findLayer M9]
    set v8_layer [$tech findLayer V8]
    set m8_spacing [expr {round($m8_long_spacing * [$block getDbUnitsPerMicron])}]
    set m8_boxes {}
    set m9_boxes {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set shape [list $net_name $swire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                switch [[$box getTechLayer] getName] {
                    M8 { lappend m8_boxes $shape }
                    M9 { lappend m9_boxes $shape }
                }
            }
        }
    }

    proc feed_via {block width height} {
        set name "via8_9_feed_${width}_$height"
        set via [$block findVia $name]
        if {$via ne "NULL"} {
            return $via
        }
        set tech [ord::get_db_tech]
        set cut 40
        set pitch 114
        set columns [expr {($width - 2 * 62 + $pitch - $cut) / $pitch}]
        set rows [expr {($height - 2 * 39 + $pitch - $cut) / $pitch}]
        if {$columns < 1 || $rows < 1} {
            return NULL
        }
        set via [odb::dbVia_create $block $name]
        set x0 [expr {-($columns * $pitch - $pitch + $cut) / 2}]
        set y0 [expr {-($rows * $pitch - $pitch + $cut) / 2}]
        for {set row 0} {$row < $rows} {incr row} {
            for {set column 0} {$column < $columns} {incr column} {
                set x [expr {$x0 + $column * $pitch}]
                set y [expr {$y0 + $row * $pitch}]
                odb::dbBox_create $via [$tech findLayer V8] $x $y [expr {$x + $cut}] [expr {$y + $cut}]
            }
        }
        odb::dbBox_create $via [$tech findLayer M8] [expr {-$width / 2}] [expr {-$height / 2}] [expr {$width / 2}] [expr {$height / 2}]
        odb::dbBox_create $via [$tech findLayer M9] [expr {-$width / 2}] [expr {-$height / 2}] [expr {$width / 2}] [expr {$height / 2}]
        return $via
    }

    set feeds 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $sram_feed_masters} continue
        set macro [$inst getBBox]
        set macro_y1 [$macro yMin]
        set macro_y2 [$macro yMax]
        foreach net_name {VDD VSS} {
            set inside {}
            set outside {}
            foreach strap $m9_boxes {
                lassign $strap net swire x1 y1 x2 y2
                if {$net ne $net_name || $x1 > [$macro xMin] || $x2 < [$macro xMax]} continue
                if {$y1 >= $macro_y1 && $y2 <= $macro_y2} {
                    lappend inside $strap
                } else {
                    lappend outside $strap
                }
            }
            if {[llength $inside] != 1} continue

            # The nearest strap of the net beyond either edge of the SRAM
            set best ""
            set best_gap inf
            foreach strap $outside {
                lassign $strap net swire x1 y1 x2 y2
                set gap [expr {$y1 >= $macro_y2 ? $y1 - $macro_y2 : ($y2 <= $macro_y1 ? $macro_y1 - $y2 : inf)}]
                if {$gap < $best_gap} {
                    set best $strap
                    set best_gap $gap
                }
            }
            if {$best eq ""} continue
            lassign $best net m9_swire m9_x1 m9_y1 m9_x2 m9_y2
            set upward [expr {$m9_y1 >= $macro_y2}]

            foreach strap $m8_boxes {
                lassign $strap net swire x1 y1 x2 y2
                if {$net ne $net_name || $x1 < [$macro xMin] || $x2 > [$macro xMax]} continue
                if {$y1 < $macro_y1 || $y2 > $macro_y2} continue
                if {$upward} {
                    set from $y2
                    set to $m9_y2
                } else {
                    set from $m9_y1
                    set to $y1
                }
                foreach other $m8_boxes {
                    lassign $other other_net other_swire ox1 oy1 ox2 oy2
                    if {$other eq $strap || $ox1 >= $x2 + $m8_spacing || $ox2 <= $x1 - $m8_spacing} continue
                    if {$oy2 <= $from || $oy1 >= $to} continue
                    if {$upward} {
                        set to [expr {min($to, $oy1 - 1)}]
                    } else {
                        set from [expr {max($from, $oy2 + 1)}]
                    }
                }
                set landing_y1 [expr {max($from, $m9_y1)}]
                set landing_y2 [expr {min($to, $m9_y2)}]
                set via [feed_via $block [expr {$x2 - $x1}] [expr {$landing_y2 - $landing_y1}]]
                if {$via eq "NULL"} continue
                odb::dbSBox_create $swire $m8_layer $x1 $from $x2 $to STRIPE
                odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2}] [expr {($landing_y1 + $landing_y2) / 2}] STRIPE
                incr feeds
            }
        }
    }
    puts "power: $feeds SRAM straps carried on to a second M9 strap of their supply"
}

# CHECKS
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/power_grid_$net.rpt} message]} {
        error "power: $net is not one connected grid: $message"
    }
}
check_supplies $block
write_stage

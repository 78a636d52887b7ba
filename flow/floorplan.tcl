source [file join [file dirname [info script]] load.tcl]

read_verilog $::env(NETLIST)
link_design pershore_fpc
set block [ord::get_db_block]
# The shift constraints are read for their queries only. Naming the functional mode then drops
# them, and the flow times that mode alone.
read_constraints $::env(SHIFT_SDC)
set_mode func
read_constraints $::env(SDC)
check_constrained

# CORE SIZE
# Flops count at the area of the scan flop that replaces them, since the swap follows the floorplan.
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {^DFFHQN(x\d)} [$master getName] {SDFH\1} twin]} {
        set master [[ord::get_db] findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_width [expr {round(sqrt($core_area * $aspect_ratio) / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]

# A grade that must fit a given slot takes the die and the pins of that slot's routed DEF, whose
# table PIN_TABLE holds, in place of an outline sized from the cells.
if {[info exists ::env(PIN_TABLE)]} {
    source $::env(PIN_TABLE)
    if {$pin_table_units != $dbu} {
        error "floorplan: the pin table counts $pin_table_units units a micron, the database $dbu"
    }
    lassign $pin_table_die die_left die_bottom die_right die_top
    set core_width [expr {double($die_right - $die_left) / $pin_table_units - 2 * $die_margin}]
    set core_height [expr {double($die_top - $die_bottom) / $pin_table_units - 2 * $die_margin}]
    puts [format "floorplan: fixed outline, %.1f%% of the core at the start of placement" \
        [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 [expr {$core_width + 2 * $die_margin}] [expr {$core_height + 2 * $die_margin}]] \
    -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# SRAM PIN TRACKS
# The SRAM pins run east on M4 and must lie on its tracks. Lane 1's SRAMs stand mirrored on the
# core's south edge, so the M4 tracks are laid anew through their pins. Lane 0's SRAMs are then
# moved down off the rows by less than a track pitch below.
set pin_layer [[ord::get_db_tech] findLayer $sram_pin_layer]
set pin_grid [$block findTrackGrid $pin_layer]
lassign [$pin_grid getGridX] track_x_first track_x_second
lassign [lrange [$pin_grid getGridY] 0 1] track_first track_second
set track_pitch [expr {$track_second - $track_first}]
set plane [[ord::get_db] findMaster $plane_master]
foreach mterm [$plane getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} break
}
set pin_box [$mterm getBBox]
set mirrored_pin [expr {[[$block getCoreArea] yMin] + [$plane getHeight] - ([$pin_box yMin] + [$pin_box yMax]) / 2}]
odb::dbTrackGrid_destroy $pin_grid
make_tracks $sram_pin_layer \
    -x_offset [expr {double($track_x_first) / $dbu}] -x_pitch [expr {double($track_x_second - $track_x_first) / $dbu}] \
    -y_offset [expr {double($mirrored_pin % $track_pitch) / $dbu}] -y_pitch [expr {double($track_pitch) / $dbu}]

# MACROS
# Lane 0 stands against the north edge and lane 1, mirrored about the x axis, against the south
# edge. Both orientations keep the SRAM pins on the west side, facing the lane's logic.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set macros {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name ni [list $plane_master $histogram_master]} continue
    if {![regexp {gen_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane] || $lane > 1} {
        error "floorplan: no lane 0 or 1 in the name of macro [$inst getName]"
    }
    dict set macros $name $lane $inst
}
foreach name [list $plane_master $histogram_master] {
    foreach lane {0 1} {
        if {![dict exists $macros $name $lane]} {
            error "floorplan: no $name in lane $lane"
        }
    }
}

set pin_grid [$block findTrackGrid $pin_layer]
set track_first [lindex [$pin_grid getGridY] 0]

proc track_offset {inst first pitch} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        return [expr {($centre - $first) % $pitch}]
    }
    error "floorplan: [$inst getName] has no signal pin"
}

set plane_width [expr {double([[[dict get $macros $plane_master 0] getMaster] getWidth]) / $dbu}]
set plane_west [expr {$core_left + round($plane_west_fraction * $core_width / $site_width) * $site_width}]
set histogram_west [expr {$plane_west + round(($plane_width + $histogram_gap) / $site_width) * $site_width}]
dict for {name lanes} $macros {
    set west [expr {$name eq $plane_master ? $plane_west : $histogram_west}]
    dict for {lane inst} $lanes {
        set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
        if {$lane == 0} {
            set south [expr {$core_bottom + floor(($core_top - $height - $core_bottom) / $row_height) * $row_height}]
            set orientation R0
        } else {
            set south $core_bottom
            set orientation MX
        }
        $inst setOrient $orientation
        $inst setLocation [expr {round($west * $dbu)}] [expr {round($south * $dbu)}]
        set offset [track_offset $inst $track_first $track_pitch]
        if {$offset} {
            set shift [expr {$lane == 0 ? -$offset : $track_pitch - $offset}]
            $inst setLocation [expr {round($west * $dbu)}] [expr {round($south * $dbu) + $shift}]
        }
        $inst setPlacementStatus FIRM
    }
}

# Every macro must lie in the core, on the site and row grid, clear of the others and of their halos.
set halo [expr {round($macro_halo * $dbu)}]
set placed {}
foreach inst [concat {*}[lmap lanes [dict values $macros] {dict values $lanes}]] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: [$inst getName] lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth]} {
        error "floorplan: [$inst getName] is off the site grid"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {(([$pin yMin] + [$pin yMax]) / 2 - $track_first) % $track_pitch} {
            error "floorplan: [$inst getName]/[[$iterm getMTerm] getName] is off the $sram_pin_layer tracks"
        }
    }
    foreach other $placed {
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] + $halo && [$near xMin] < [$box xMax] + $halo &&
            [$box yMin] < [$near yMax] + $halo && [$near yMin] < [$box yMax] + $halo} {
            error "floorplan: [$inst getName] overlaps [$other getName] or its halo"
        }
    }
    lappend placed $inst
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# HOLD BUFFER ROOM
# A soft blockage along the pin edge keeps the placer away, so the hold buffers that the SRAM
# inputs need can later sit next to the pins.
foreach inst $placed {
    set box [$inst getBBox]
    set west [expr {double([$box xMin]) / $dbu - $macro_halo}]
    create_blockage -soft -region [list [expr {$west - $hold_room}] [expr {double([$box yMin]) / $dbu}] \
        $west [expr {double([$box yMax]) / $dbu}]]
}

# PINS
# Input stream on the west edge, output stream on the east edge, and register port, clocks,
# resets and test pins on the south edge east of lane 1's histogram SRAM.
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc place_edge {pins edge first last layers} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set step [expr {($last - $first) / [llength $pins]}]
    set index 0
    foreach pin $pins {
        set along [expr {$first + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
            south { set location [list $along 0] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

set input_stream [concat s_axis_tvalid s_axis_tready s_axis_tlast [bus_bits s_axis_tdest 2] [bus_bits s_axis_tdata 128]]
set output_stream [concat m_axis_tvalid m_axis_tready m_axis_tlast [bus_bits m_axis_tdest 2] [bus_bits m_axis_tdata 128]]
set south_pins [list clk rst_n scan_en test_mode]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain != $register_chain} {
        lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
}
lappend south_pins reg_clk reg_rst_n reg_req reg_we reg_ack
lappend south_pins {*}[bus_bits reg_addr 16] {*}[bus_bits reg_wdata 32] {*}[bus_bits reg_rdata 32]
lappend south_pins "scan_in\[$register_chain\]" "scan_out\[$register_chain\]"

if {[info exists ::env(PIN_TABLE)]} {
    set tech [ord::get_db_tech]
    foreach {name layer box} $pin_table {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "floorplan: pin $name of the table is no port"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
        $bpin setPlacementStatus FIRM
    }
} else {
    set core_right [expr {$core_left + $core_width}]
    place_edge $input_stream west $core_bottom $core_top $pin_layers_horizontal
    place_edge $output_stream east $core_bottom $core_top $pin_layers_horizontal
    set south_first [expr {double([[[dict get $macros $histogram_master 1] getBBox] xMax]) / $dbu + $south_pin_gap}]
    place_edge $south_pins south $south_first $core_right $pin_layers_vertical
}

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$bterm getName] has no pin"
    }
}

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supplies $block

write_stage

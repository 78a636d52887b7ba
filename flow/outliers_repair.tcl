set load_fast_corner 1
source [file join [file dirname [info script]] load.tcl]
source $::env(OUTLIERS_SETTINGS)
source $::env(PATCH)
source [file join [file dirname [info script]] outliers_nets.tcl]

set ::clock_tree_built 1
read_constraints $::env(SDC)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

proc worst_slacks {} {
    return [list [sta::worst_slack -max -corner ss] [sta::worst_slack -min -corner ff]]
}

# ROUTED TIMING
set spef [file rootname $::env(STAGE_IN)].spef
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}
lassign [worst_slacks] setup hold
puts [format "repair: routed setup %.1f ps at SS, hold %.1f ps at FF" $setup $hold]

# NEW PATH ENDS
# Hold is judged only where a path of the patch ends: the data and scan inputs of the new flops,
# and the flop inputs that a new cell drives, such as the next flop of a chain. 1.0 paths keep
# the slack that 1.0 signed off.
proc new_path_ends {block cells} {
    set ends [dict create]
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && $pin in {D SI}} {
                dict set ends "[$inst getName]/$pin" 1
            }
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                set load_pin [[$load getMTerm] getName]
                if {[$load isInputSignal] && $load_pin in {D SI} && [string match SDF* [[[$load getInst] getMaster] getName]]} {
                    dict set ends "[[$load getInst] getName]/$load_pin" 1
                }
            }
        }
    }
    return [dict keys $ends]
}

proc short_ends {ends margin} {
    set short {}
    foreach end $ends {
        set slack [get_property [get_pins $end] slack_min]
        if {$slack < $margin} {
            lappend short [list $end $slack]
        }
    }
    return $short
}

set new_cells [patch_cells $block $patch_flops]
set short [short_ends [new_path_ends $block $new_cells] $outliers_hold_margin]
puts "repair: [llength $short] ends of new paths under $outliers_hold_margin ps of hold"
if {$hold < 0 && ![llength $short]} {
    error "repair: a 1.0 path misses hold by [format %.1f [expr {-$hold}]] ps"
}

if {$setup >= $outliers_setup_margin && ![llength $short]} {
    puts "repair: setup and hold within their margins, so the routed layout is kept"
    write_stage
    file copy -force $spef [file rootname $::env(STAGE_OUT)].spef
    return
}

# REPAIR ROUND
# Only cells of the patch may change. Every 1.0 cell is held as it is, so the repair sizes and
# swaps the new gates and buffers their paths, and no clock buffer moves.
set new_cells [patch_cells $block $patch_flops]
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins_before [$net getName] [lsort $pins]
}
set names_before [dict create]
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set names_before [$inst getName] 1
}
foreach inst $new_cells {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
set frozen_cells {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0} {
        lappend frozen_cells [$inst getName]
    }
}
set_dont_touch [get_cells $frozen_cells]

global_route -start_incremental
if {$setup < $outliers_setup_margin} {
    repair_timing -setup -setup_margin $outliers_setup_margin -skip_last_gasp -skip_gate_cloning -skip_cell_moves
}
unset_dont_touch [get_cells $frozen_cells]

# Each short end gets a buffer in front of it as a delay, placed at the flop.
set hold_buffers 0
foreach pair [short_ends [new_path_ends $block $new_cells] $outliers_hold_margin] {
    lassign $pair end slack
    set flop [$block findInst [file dirname $end]]
    lassign [$flop getLocation] x y
    set unit [$block getDbUnitsPerMicron]
    set buffer [insert_buffer -buffer_cell $hold_buffer_cell -load_pins [get_pins $end] \
        -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
        -buffer_name outliers_cell_hold$hold_buffers -net_name outliers_net_hold$hold_buffers]
    puts [format "repair: hold buffer at %s, %.1f ps before" $end $slack]
    incr hold_buffers
}

# Cells that the repair added take the patch's prefix, so every later stage and check finds them.
set added 0
set listing [open $reports/outliers_repair_cells.txt w]
foreach inst [$block getInsts] {
    if {[dict exists $names_before [$inst getName]]} continue
    set name "outliers_cell_repair$added"
    puts $listing "added $name [[$inst getMaster] getName] (was [$inst getName])"
    $inst rename $name
    incr added
}
foreach inst $new_cells {
    set before [dict get $masters_before [$inst getName]]
    if {$before ne [[$inst getMaster] getName]} {
        puts $listing "resized [$inst getName] $before to [[$inst getMaster] getName]"
    }
}
close $listing

# LEGALIZATION
set locked {}
set repaired_cells [patch_cells $block $patch_flops]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $repaired_cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTING
set reroute [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $pins]} {
        dict set reroute $name changed
    }
}
set reroute [nets_to_reroute $block $repaired_cells $reroute]
puts "repair: $added cells added, nets that lose their wires by reason: [count_reasons $reroute]"
destroy_wires $block $reroute
global_route -end_incremental -congestion_report_file $reports/outliers_repair_congestion.rpt

file delete $reports/outliers_repair_drc.rpt
detailed_route -output_drc $reports/outliers_repair_drc.rpt -bottom_routing_layer $bottom_signal_layer \
    -top_routing_layer $top_signal_layer
set violations 0
if {[file exists $reports/outliers_repair_drc.rpt]} {
    set violations [regexp -all -line {^violation type:} [read [open $reports/outliers_repair_drc.rpt]]]
}
if {$violations} {
    error "repair: $violations violations after detailed routing"
}

# FILL
filler_placement $filler_cells
check_placement -verbose
global_connect
check_supplies $block
check_constrained
write_stage

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_spef [file rootname $::env(STAGE_OUT)].spef
lassign [worst_slacks] setup hold
puts [format "repair: after the round setup %.1f ps at SS, hold %.1f ps at FF" $setup $hold]
set prefix $reports/outliers_repaired
report_checks -path_delay max -corner ss -group_path_count $path_count -fields {slew cap fanout} -digits 1 > ${prefix}_setup_ss.txt
report_checks -path_delay min -corner ff -group_path_count $path_count -digits 1 > ${prefix}_hold_ff.txt
if {$setup < 0 || $hold < 0} {
    error "repair: timing still fails after the repair round"
}

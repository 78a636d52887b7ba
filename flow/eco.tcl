set load_fast_corner 1
source [file join [file dirname [info script]] load.tcl]

# TIMING SETUP
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

proc worst_slacks {} {
    return [list [sta::worst_slack -max -corner ss] [sta::worst_slack -min -corner ff]]
}

proc write_eco_summary {file setup hold} {
    set summary [open $file w]
    puts $summary [format "%-34s %10.1f" "worst setup slack ss (ps)" $setup]
    puts $summary [format "%-34s %10.1f" "worst hold slack ff (ps)" $hold]
    close $summary
}

# ROUTED TIMING
# The route stage's own extraction is read back, since extracting here would drop the router's
# patches from the database that is written.
set spef [file rootname $::env(STAGE_IN)].spef
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}
lassign [worst_slacks] setup hold
puts [format "eco: routed setup %.1f ps at SS, hold %.1f ps at FF" $setup $hold]
write_eco_summary $reports/eco_before_summary.txt $setup $hold

if {$setup >= 0 && $hold >= $eco_hold_margin} {
    puts "eco: no violation and hold at least $eco_hold_margin ps, so the routed layout is kept"
    write_stage
    write_eco_summary $reports/eco_after_summary.txt $setup $hold
} else {
    # REPAIR ROUND
    # Cells and placements are recorded, so that only nets whose pins were added, removed or moved
    # lose their wires.
    proc net_pins {net} {
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,][$inst getOrient]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        return [lsort $pins]
    }

    set before [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set before [$net getName] [net_pins $net]
    }

    remove_fillers
    global_route -start_incremental
    if {$setup < 0} {
        repair_timing -setup -setup_margin $setup_margin
    }
    if {$hold < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend unlocked $inst
        }
    }
    detailed_placement
    foreach inst $unlocked {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose

    set touched 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
    puts "eco: $touched nets rerouted"
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

    file delete $reports/eco_drc.rpt
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom_signal_layer \
        -top_routing_layer $top_signal_layer
    set violations 0
    if {[file exists $reports/eco_drc.rpt]} {
        set violations [regexp -all -line {^violation type:} [read [open $reports/eco_drc.rpt]]]
    }
    if {$violations} {
        error "eco: $violations violations after detailed routing"
    }

    # FILL
    filler_placement $filler_cells
    check_placement -verbose
    global_connect
    check_supplies $block
    check_constrained
    write_stage

    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
    lassign [worst_slacks] setup hold
    puts [format "eco: after repair setup %.1f ps at SS, hold %.1f ps at FF" $setup $hold]
    write_eco_summary $reports/eco_after_summary.txt $setup $hold
    if {$setup < 0 || $hold < 0} {
        error "eco: timing still fails after the repair round"
    }
}

set load_fast_corner 1
source [file join [file dirname [info script]] load.tcl]
source $::env(OUTLIERS_SETTINGS)
source $::env(PATCH)

set ::clock_tree_built 1
read_constraints $::env(SDC)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

source [file join [file dirname [info script]] outliers_nets.tcl]
set new_cells [patch_cells $block $patch_flops]

# NETS TO REROUTE
# Every net on a pin of a new cell, and every net with a wire or via on M1 or M2 over a new cell,
# where it would short the cell or block the access to its pins.
set reroute [nets_to_reroute $block $new_cells [dict create]]
puts "route: nets that lose their wires by reason: [count_reasons $reroute]"

# ROUTING
remove_fillers
global_route -start_incremental
destroy_wires $block $reroute
global_route -end_incremental -congestion_report_file $reports/outliers_congestion.rpt

file delete $reports/outliers_drc.rpt
detailed_route -output_drc $reports/outliers_drc.rpt -bottom_routing_layer $bottom_signal_layer \
    -top_routing_layer $top_signal_layer
set violations 0
if {[file exists $reports/outliers_drc.rpt]} {
    set violations [regexp -all -line {^violation type:} [read [open $reports/outliers_drc.rpt]]]
}
puts "route: $violations violations after detailed routing"
if {$violations} {
    error "route: $violations violations after detailed routing"
}

set listing [open $reports/outliers_rerouted.txt w]
dict for {name why} $reroute {
    puts $listing "$why $name"
}
close $listing

# FILL
filler_placement $filler_cells
check_placement -verbose
global_connect
check_supplies $block
check_constrained
write_stage

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_spef [file rootname $::env(STAGE_OUT)].spef
set prefix $reports/outliers_routed
report_checks -path_delay max -corner ss -group_path_count $path_count -fields {slew cap fanout} -digits 1 > ${prefix}_setup_ss.txt
report_checks -path_delay min -corner ff -group_path_count $path_count -digits 1 > ${prefix}_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt
puts [format "route: setup %.1f ps at SS, hold %.1f ps at FF" [sta::worst_slack -max -corner ss] [sta::worst_slack -min -corner ff]]

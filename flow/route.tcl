set load_fast_corner 1
source [file join [file dirname [info script]] load.tcl]

# TIMING SETUP
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

proc write_summary {file} {
    set summary [open $file w]
    foreach corner {ss ff} {
        puts $summary [format "%-34s %10.1f" "worst setup slack $corner (ps)" [sta::worst_slack -max -corner $corner]]
        puts $summary [format "%-34s %10.1f" "total negative setup slack $corner (ps)" [sta::total_negative_slack -max -corner $corner]]
        puts $summary [format "%-34s %10.1f" "worst hold slack $corner (ps)" [sta::worst_slack -min -corner $corner]]
    }
    close $summary
    puts [read [open $file]]
}

# GLOBAL ROUTE
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
write_summary $reports/global_route_summary.txt

# A layout may give repair options of its own, and ports whose case analysis is lifted while
# repair runs, as port and value pairs, so that their nets' slews are computed and repaired.
if {[info exists repair_design_free_ports]} {
    foreach {port value} $repair_design_free_ports {
        unset_case_analysis [get_ports $port]
    }
}
if {[info exists repair_design_options]} {
    repair_design {*}$repair_design_options
} else {
    repair_design
}
if {[info exists repair_design_free_ports]} {
    foreach {port value} $repair_design_free_ports {
        set_case_analysis $value [get_ports $port]
    }
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
write_summary $reports/global_route_repaired_summary.txt

# Detailed routing starts only on a global route without overflow, which global_route ensures,
# and with setup nearly met.
set worst [sta::worst_slack -max -corner ss]
if {$worst < -$route_slack_limit} {
    error "route: setup misses by [format %.1f [expr {-$worst}]] ps at global route, more than $route_slack_limit ps"
}

# ANTENNAS
set antenna_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule] || [$layer hasOxide2AntennaRule]} {
        lappend antenna_layers [$layer getName]
    }
}
if {[llength $antenna_layers]} {
    repair_antennas
} else {
    puts "route: the technology has no antenna rules, so no antenna repair"
}

# DETAILED ROUTE
file delete $reports/route_drc.rpt
# With M1 open to it, the router patched cell pins with short M1 pieces, which leaves the M1 over a
# V0 wider than the V0, a marker that stock blocks do not have.
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_signal_layer \
    -top_routing_layer $top_signal_layer
set violations 0
if {[file exists $reports/route_drc.rpt]} {
    set violations [regexp -all -line {^violation type:} [read [open $reports/route_drc.rpt]]]
}
puts "route: $violations violations after detailed routing"

# FILL
filler_placement $filler_cells
check_placement -verbose
global_connect
check_supplies $block

check_constrained
write_stage

# EXTRACTED TIMING
# The database and DEF are written first, because extraction drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_spef [file rootname $::env(STAGE_OUT)].spef
set prefix $reports/routed
report_checks -path_delay max -corner ss -group_path_count $path_count -fields {slew cap fanout} -digits 1 > ${prefix}_setup_ss.txt
report_checks -path_delay min -corner ff -group_path_count $path_count -digits 1 > ${prefix}_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt
write_summary ${prefix}_summary.txt
set report_stage route
source [file join [file dirname [info script]] clock_report.tcl]

set load_fast_corner 1
source [file join [file dirname [info script]] load.tcl]
read_def $::env(ROUTED_DEF)
set block [ord::get_db_block]

# Spare gates, ties and tie nets that stay unused are dont_touch again, as in revision B. The
# used spares are listed in the patch's table.
set used {}
set new_nets {}
set listing [open $::env(PATCH_USED)]
foreach line [lrange [split [string trim [read $listing]] \n] 1 end] {
    lassign [split $line \t] gate kind name pin net
    if {$gate eq "move"} continue
    dict set used $name 1
    if {$pin in {Y QN}} {
        lappend new_nets $net
    }
}
close $listing
set held 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $::env(SPARE_PATTERN) $name] || [dict exists $used $name]} continue
    if {[string match SDFH* [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    incr held
}
foreach net [$block getNets] {
    if {[string match spare_*_tie_lo [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "final: $held unused spare gates and ties dont_touch"

# CHANGED NET SHAPES
# Written for the picture, one net a line: its name and the boxes of its wires in um.
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set listing [open $::env(CHANGED_NETS)]
set out [open $reports/changed_net_shapes.txt w]
foreach name [split [string trim [read $listing]] \n] {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        error "final: changed net $name has no wiring"
    }
    set line [list $name]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            lappend line [expr {[$shape xMin] / $dbu}] [expr {[$shape yMin] / $dbu}] \
                [expr {[$shape xMax] / $dbu}] [expr {[$shape yMax] / $dbu}]
        }
    }
    puts $out $line
}
close $listing
close $out

# CHECKS
set ::clock_tree_built 1
read_constraints $::env(SDC)
check_placement -verbose
check_supplies $block
check_constrained
write_stage

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_spef [file rootname $::env(STAGE_OUT)].spef
set prefix $reports/drop_clear_routed
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > ${prefix}_setup_ss.txt
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 > ${prefix}_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt
puts [format "final: setup %.1f ps at SS, hold %.1f ps at FF" [sta::worst_slack -max -corner ss] [sta::worst_slack -min -corner ff]]

# NEW PATHS
# Every path through a net that a used spare drives.
set through [get_nets $new_nets]
report_checks -path_delay max -corner ss -through $through -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > ${prefix}_new_setup_ss.txt
report_checks -path_delay min -corner ff -through $through -group_path_count 5 -digits 1 > ${prefix}_new_hold_ff.txt
foreach {check corner} {max ss min ff} {
    set worst ""
    foreach path [find_timing_paths -path_delay $check -corner $corner -through $through -group_path_count 5] {
        if {$worst eq "" || [$path slack] < [$worst slack]} {
            set worst $path
        }
    }
    puts [format "final: new paths, worst %s slack %.1f ps at %s in group %s, to %s" $check \
        [sta::time_sta_ui [$worst slack]] [string toupper $corner] [$worst path_group] [get_full_name [$worst pin]]]
}

set load_fast_corner 1
source [file join [file dirname [info script]] load.tcl]

# The final database with the final stage's extraction, in one mode.
set ::clock_tree_built 1
read_constraints $::env(SDC)
foreach corner {ss ff} {
    read_spef -corner $corner [file rootname $::env(STAGE_IN)].spef
}

# NEW PATHS
# Every path through a net that a used spare drives, worst first in each group.
set new_nets {}
set listing [open $::env(PATCH_USED)]
foreach line [lrange [split [string trim [read $listing]] \n] 1 end] {
    lassign [split $line \t] gate kind name pin net
    if {$gate ne "move" && $pin in {Y QN}} {
        lappend new_nets $net
    }
}
close $listing
set through [get_nets $new_nets]
set out $reports/drop_clear_new_paths_$::env(MODE).txt
report_checks -path_delay max -corner ss -through $through -group_path_count 3 -digits 1 > $out
report_checks -path_delay min -corner ff -through $through -group_path_count 3 -digits 1 >> $out
foreach {check corner} {max ss min ff} {
    set worst ""
    foreach path [find_timing_paths -path_delay $check -corner $corner -through $through -group_path_count 5] {
        if {$worst eq "" || [$path slack] < [$worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        puts "paths: $::env(MODE) no $check path through the new nets"
        continue
    }
    puts [format "paths: %s worst %s slack %.1f ps at %s in group %s, to %s" $::env(MODE) $check \
        [sta::time_sta_ui [$worst slack]] [string toupper $corner] [$worst path_group] [get_full_name [$worst pin]]]
}

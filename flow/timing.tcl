source [file join [file dirname [info script]] load.tcl]

set mode $::env(MODE)
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# REPORTS
set prefix $reports/placed_$mode
report_checks -path_delay max -group_path_count $path_count -fields {slew cap fanout} -digits 1 > ${prefix}_setup.txt
report_checks -path_delay min -group_path_count $path_count -digits 1 > ${prefix}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt

set period [get_property [lindex [all_clocks] 0] period]
set worst [sta::worst_slack -max]
set summary [open ${prefix}_summary.txt w]
foreach {label value} [list \
        "clock period (ps)" $period \
        "worst setup slack (ps)" $worst \
        "total negative setup slack (ps)" [sta::total_negative_slack -max] \
        "worst hold slack (ps)" [sta::worst_slack -min] \
        "worst slack allowed (ps)" [expr {-$worst_slack_margin * $period}]] {
    puts $summary [format "%-34s %10.1f" $label $value]
}
close $summary
puts [read [open ${prefix}_summary.txt]]

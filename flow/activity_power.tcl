source [file join [file dirname [info script]] load.tcl]

# CONSTRAINTS AND PARASITICS
# A routed layout, or one whose clock tree is built (POWER_CLOCK_TREE), has propagated clocks. A
# placed layout keeps the constraints' ideal clocks, since its clock nets are still single nets
# from the ports whose slews would swamp the flops' internal power.
set routed [expr {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""}]
set ::clock_tree_built [expr {$routed || ([info exists ::env(POWER_CLOCK_TREE)] && $::env(POWER_CLOCK_TREE) eq "1")}]
read_constraints $::env(SDC)
if {$routed} {
    read_spef $::env(POWER_SPEF)
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# ACTIVITY
# Each net of the table gives its toggle density and duty to every pin on it. A net that the
# layout lacks stops the run, since it means the table belongs to another netlist.
set activity [open $::env(POWER_ACTIVITY)]
set duration [lindex [split [gets $activity] \t] 1]
if {![string is double -strict $duration] || $duration <= 0} {
    error "activity: $::env(POWER_ACTIVITY) has no duration line"
}
gets $activity
set time_unit [sta::time_ui_sta 1.0]
set annotated 0
set missing {}
while {[gets $activity line] >= 0} {
    lassign [split $line \t] name toggles high
    set net [get_nets -quiet [string map {\[ \\\[ \] \\\]} $name]]
    if {$net eq ""} {
        set net [get_nets -quiet $name]
    }
    if {$net eq ""} {
        lappend missing $name
        continue
    }
    set pins [get_pins -quiet -of_objects $net]
    set port [get_ports -quiet [get_full_name $net]]
    set density [expr {$toggles / $duration * $time_unit}]
    set duty [expr {min(1.0, max(0.0, $high / $duration))}]
    if {[llength $pins]} {
        set_power_activity -pins $pins -density $density -duty $duty
        incr annotated [llength $pins]
    }
    if {[llength $port] && [get_property $port direction] eq "input" && [get_full_name $port] ni {clk reg_clk}} {
        set_power_activity -input_ports $port -density $density -duty $duty
    }
}
close $activity
if {[llength $missing]} {
    error "activity: [llength $missing] nets of the table are not in the layout, such as [lrange $missing 0 4]"
}
puts "activity: $annotated pins annotated over [format %.3f [expr {$duration * 1e6}]] us"

# INSTANCE TABLE
set scene [sta::cmd_scene]
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach cell [get_cells *] {
    lassign [sta::instance_power $cell $scene] internal switching leakage total
    puts $table [join [list [get_full_name $cell] [get_property $cell ref_name] $internal $switching $leakage $total] \t]
}
close $table
report_power

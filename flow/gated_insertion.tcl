source $::env(FLOW_SETTINGS)
set_thread_count $::env(THREADS)
set corner $::env(CORNER)

# LIBRARIES AND DESIGN
# One corner a session, as in the hand-off report.
switch $corner {
    ss {set libraries $cell_libraries}
    ff {set libraries $fast_cell_libraries}
    default {error "gated insertion: unknown corner $corner"}
}
foreach library [concat $libraries $macro_libraries] {
    read_liberty $library
}
read_db $::env(ROUTED_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# GROUPS
# Each group is a name pattern of the flops behind one kind of gate. A group that matches no flop
# is an error, so that a renamed register cannot drop out of the report.
set out [open $::env(OUT) w]
puts $out "corner $corner"
foreach {group pattern} $::env(GATED_GROUPS) {
    set flops [get_cells -quiet $pattern -filter "is_sequential == true && ref_name !~ ICG*"]
    set pins [get_pins -quiet -of_objects $flops -filter "lib_pin_name == CLK"]
    if {![llength $pins]} {
        error "gated insertion: group $group ($pattern) has no flop clock pin"
    }
    set latest {}
    set earliest {}
    foreach pin $pins {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            error "gated insertion: [get_full_name $pin] has no clock arrival"
        }
        if {![llength $latest] || $late > [lindex $latest 0]} {
            set latest [list $late [get_full_name $pin]]
        }
        if {![llength $earliest] || $early < [lindex $earliest 0]} {
            set earliest [list $early [get_full_name $pin]]
        }
    }
    puts $out [format "%-14s %5d  earliest %6.1f  latest %6.1f  %s" $group [llength $pins] \
        [lindex $earliest 0] [lindex $latest 0] [lindex $latest 1]]
}
close $out

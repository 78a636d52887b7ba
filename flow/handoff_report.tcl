set started [clock milliseconds]
source $::env(FLOW_SETTINGS)
set_thread_count $::env(THREADS)
set corner $::env(CORNER)

# LIBRARIES AND DESIGN
# One corner a session, because a session with both corners mixes their clock latencies.
switch $corner {
    ss {set libraries $cell_libraries}
    ff {set libraries $fast_cell_libraries}
    default {error "handoff report: unknown corner $corner"}
}
foreach library [concat $libraries $macro_libraries] {
    read_liberty $library
}
read_db $::env(ROUTED_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        error "handoff report: clock [get_name $clock] is not propagated"
    }
}
set lines [list "corner $corner"]

# CLOCK SINKS
# all_registers -clock_pins leaves out the register files' wclk, so every Liberty clock pin of a
# register or SRAM is taken.
set clock_pins {}
set sinks {}
foreach cell [all_registers -cells] {
    set master [get_property $cell ref_name]
    if {![dict exists $clock_pins $master]} {
        dict set clock_pins $master [lmap port [get_lib_pins */$master/*] {
            if {![get_property $port is_clock]} continue
            get_name $port
        }]
    }
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] in [dict get $clock_pins $master]} {
            lappend sinks $pin
        }
    }
}

# INSERTION DELAY
# The latest sink is taken by its late arrival and the earliest by its early one, derates included.
set unclocked {}
set latest {}
set earliest {}
set count {}
foreach pin $sinks {
    set clocks [get_property $pin clocks]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[llength $clocks] != 1 || ![string is double -strict $late] || ![string is double -strict $early]} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set clock [get_name $clocks]
    dict incr count $clock
    if {![dict exists $latest $clock] || $late > [lindex [dict get $latest $clock] 0]} {
        dict set latest $clock [list $late [get_full_name $pin]]
    }
    if {![dict exists $earliest $clock] || $early < [lindex [dict get $earliest $clock] 0]} {
        dict set earliest $clock [list $early [get_full_name $pin]]
    }
}
if {[llength $unclocked]} {
    error "handoff report: [llength $unclocked] clock pins without one rising clock, such as [lrange $unclocked 0 2]"
}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    if {![dict exists $count $clock]} {
        error "handoff report: clock $clock reaches no flop or SRAM clock pin"
    }
    lappend lines "sinks $clock [dict get $count $clock]"
    lappend lines [format "latest %s %.1f %s" $clock {*}[dict get $latest $clock]]
    lappend lines [format "earliest %s %.1f %s" $clock {*}[dict get $earliest $clock]]
}

# LANE RECURSION
# The loop registers of a lane are those whose D input has their own output in its one-cycle
# fan-in. A path between two loop registers closes a loop where its end feeds its start back
# within the cycle, or where both are one register, and the worst such path is the lane's
# recursion. Registers with an enable also loop through their hold mux, but those loops are short.
if {$corner eq "ss"} {
    set lanes {}
    foreach cell [all_registers -cells] {
        if {[regexp {^gen_lane\[(\d+)\]\.} [get_full_name $cell] -> lane]} {
            dict lappend lanes $lane $cell
        }
    }
    lappend lines "lanes [dict size $lanes]"

    foreach lane [lsort -integer [dict keys $lanes]] {
        set fanin {}
        set data_pins {}
        foreach cell [dict get $lanes $lane] {
            set data [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
            if {![llength $data]} continue
            set name [get_full_name $cell]
            dict set data_pins $name $data
            set starts {}
            foreach start [get_fanin -to $data -startpoints_only] {
                if {$start ne $data} {
                    dict set starts [get_full_name [$start instance]] 1
                }
            }
            dict set fanin $name $starts
        }
        set loops [dict filter $fanin script {name starts} {dict exists $starts $name}]

        set worst {}
        dict for {end starts} $loops {
            set partners [list $end]
            foreach start [dict keys $starts] {
                if {$start ne $end && [dict exists $loops $start $end]} {
                    lappend partners $start
                }
            }
            foreach path [find_timing_paths -from [get_cells $partners] -to [dict get $data_pins $end] \
                    -path_delay max -group_path_count 1] {
                set slack [get_property $path slack]
                if {![llength $worst] || $slack < [lindex $worst 0]} {
                    set worst [list $slack [get_full_name [get_property $path startpoint]] \
                        [get_full_name [get_property $path endpoint]]]
                }
            }
        }
        if {![llength $worst]} {
            error "handoff report: no timed register loop in lane $lane ([dict size $loops] loop registers)"
        }
        lappend lines [format "recursion %d %.1f %s %s" $lane {*}$worst]
    }
}

lappend lines [format "session %s %.1f" $corner [expr {([clock milliseconds] - $started) / 1000.0}]]
set part [open $::env(PART) w]
puts $part [join $lines \n]
close $part
puts [join $lines \n]

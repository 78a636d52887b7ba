source $::env(FLOW_SETTINGS)
set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
# Stages that repair after the clock tree set load_fast_corner, and time SS and FF together.
if {[info exists load_fast_corner]} {
    define_corners ss ff
    foreach library [concat $cell_libraries $macro_libraries] {
        read_liberty -corner ss $library
    }
    foreach library [concat $fast_cell_libraries $macro_libraries] {
        read_liberty -corner ff $library
    }
} else {
    foreach library [concat $cell_libraries $macro_libraries] {
        read_liberty $library
    }
}

# DESIGN
if {[info exists ::env(STAGE_IN)]} {
    read_db $::env(STAGE_IN)
}

# SHARED STEPS
set block [ord::get_db_block]
set reports $::env(REPORTS)

# An object query in the constraints that finds nothing is an error, not a warning, so that a
# renamed port or register cannot drop a constraint unseen.
proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::plain_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::plain_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "constraints: QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set status [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::plain_$query ::$query
    }
    if {$status} {
        error "reading $file: $message"
    }
}

# Once port delays name a reference pin on the tree, the timer lists an input port that drives
# nothing (an unread input) as an unconstrained endpoint, which OpenSTA does not. Such ports are
# taken off the list.
proc unloaded_input {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
        return 0
    }
    set net [$bterm getNet]
    return [expr {$net eq "NULL" || [llength [$net getITerms]] == 0}]
}

proc check_constrained {} {
    tee -variable text -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
    set kept {}
    foreach line [split $text \n] {
        if {[string match "  *" $line] && [unloaded_input [string trim $line]]} continue
        lappend kept $line
    }
    set text [regsub -all {(^|\n)Warning: There are \d+ unconstrained endpoints\.(?=\n[^ ]|\n?$)} [join $kept \n] {\1}]
    set text [string trim $text]
    if {$text ne ""} {
        puts $text
        error "timing: unconstrained endpoints, unclocked registers or loops"
    }
}

# Every supply pin of every instance must sit on VDD or VSS.
proc check_supplies {block} {
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} continue
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "power: [llength $open] supply pins not on their net, such as [lrange $open 0 4]"
    }
}

proc write_stage {} {
    set base [file rootname $::env(STAGE_OUT)]
    write_db $::env(STAGE_OUT)
    write_def $base.def
    write_verilog $base.v
}

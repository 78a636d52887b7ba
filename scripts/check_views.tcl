source $::env(FLOW_SETTINGS)
# The read-back runs in OpenSTA, which has no thread setting.
if {[info commands set_thread_count] ne ""} {
    set_thread_count $::env(THREADS)
}
set check $::env(CHECK)
set corner $::env(CORNER)

# LIBRARIES
set corner_libraries [dict create ss $cell_libraries ff $fast_cell_libraries]
foreach library [concat [dict get $corner_libraries $corner] $macro_libraries] {
    read_liberty $library
}

switch $check {
    ports {
        # BLOCK TIMING AT THE PORTS
        # The routed database with the same SDC and SPEF as the model. Times count from the clock
        # edge at the clock port, with zero input slew, as the model's tables do at their first
        # index. The model leaves clock uncertainty to the top, so it is taken out here too.
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs] {
            read_lef $lef
        }
        read_db $::env(ROUTED_DB)
        set ::clock_tree_built 1
        read_sdc $::env(SDC)
        read_spef $::env(SPEF)
        set_clock_uncertainty 0 [all_clocks]

        set clock_ports {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                dict set clock_ports [get_name $clock] [get_full_name $source]
            }
        }
        set table [open $::env(OUT) w]
        puts $table "port\tcheck\tclock_port\tps\tbound"
        foreach port [get_ports -filter "direction == input"] {
            if {[get_full_name $port] in [dict values $clock_ports]} continue
            foreach end [find_timing_paths -from $port -path_delay max] {
                if {![$end is_check] && ![$end is_path_delay]} continue
                set launch [[lindex [$end points] 0] arrival]
                set setup [expr {[$end data_arrival_time] - $launch - [$end data_required_time] + [$end target_clk_time]}]
                puts $table [join [list [get_full_name $port] setup [dict get $clock_ports [get_name [$end target_clk]]] \
                    [format %.2f [expr {$setup * 1e12}]] [$end is_path_delay]] \t]
            }
        }
        foreach port [get_ports -filter "direction == output"] {
            foreach end [find_timing_paths -to $port -path_delay max] {
                puts $table [join [list [get_full_name $port] clock_to_output [dict get $clock_ports [get_name [$end source_clk]]] \
                    [format %.2f [expr {[$end data_arrival_time] * 1e12}]] [$end is_path_delay]] \t]
            }
        }
        close $table
    }

    readback {
        # READ-BACK OF THE VIEWS
        # Only func is timed. In shift, test_mode holds the clock gates' test enable at 1, and the
        # timer then passes no clock edge through them where the sign-off's timing does.
        read_verilog $::env(NETLIST)
        link_design $::env(TOP)
        read_sdc $::env(SDC)
        read_spef $::env(SPEF)
        set table [open $::env(OUT) w]
        puts $table "corner\tsetup_ps\thold_ps"
        puts $table [join [list $corner [format %.3f [sta::worst_slack -max]] [format %.3f [sta::worst_slack -min]]] \t]
        close $table
    }

    default {
        error "check_views: no check named $check"
    }
}

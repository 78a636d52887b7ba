source $::env(FLOW_SETTINGS)
set_thread_count $::env(THREADS)

switch $::env(STEP) {
    paths {
        # BLOCK PATHS
        # The routed database with the views' SDC and SPEF, as the block's own port timing reads it.
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs] {
            read_lef $lef
        }
        foreach library [concat $cell_libraries $macro_libraries] {
            read_liberty $library
        }
        read_db $::env(ROUTED_DB)
        set ::clock_tree_built 1
        read_sdc $::env(SDC)
        read_spef $::env(SPEF)
        set_clock_uncertainty 0 [all_clocks]

        foreach port $::env(PORTS) {
            report_checks -to [get_ports $port] -path_delay max -fields {slew cap input_pins fanout} -digits 3

            # Each cell arc of the data path, from the launching register's clock pin, with the
            # table points it was looked up between.
            set path [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
            set start [get_cells -of_objects [[lindex [$path points] 0] pin]]
            set previous [get_full_name [get_pins -of_objects $start -filter "is_register_clock == 1"]]
            foreach point [$path points] {
                set pin [get_full_name [$point pin]]
                set instance [file dirname $pin]
                if {$instance ne "." && $instance eq [file dirname $previous]} {
                    report_dcalc -from $previous -to $pin -digits 3
                }
                set previous $pin
            }
        }
    }

    top {
        # MODEL IN A TOP
        # The SS model alone under a top with the views' output load, timed as a chip would time it.
        read_liberty $::env(MODEL)
        read_verilog $::env(TOP)
        link_design $::env(TOP_NAME)
        read_sdc $::env(TOP_SDC)

        set table [open $::env(OUT) w]
        puts $table "port\tps"
        foreach port [get_ports -filter "direction == output"] {
            set path [lindex [find_timing_paths -to $port -path_delay max] 0]
            if {$path eq ""} continue
            puts $table "[get_full_name $port]\t[format %.4f [expr {[$path data_arrival_time] * 1e12}]]"
        }
        close $table
        foreach port $::env(PORTS) {
            report_checks -to [get_ports $port] -path_delay max -fields {slew cap} -digits 3
        }
    }

    default {
        error "model_pin_load: no step named $::env(STEP)"
    }
}

source $::env(FLOW_SETTINGS)
set_thread_count $::env(THREADS)
set view $::env(VIEW)
set views $::env(VIEWS)
set work $::env(VIEWS_WORK)

# LIBRARIES
# One corner a session. With both loaded, a fast model takes the slow clock-to-output.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set corner_libraries [dict create ss $cell_libraries ff $fast_cell_libraries]
foreach library [concat [dict get $corner_libraries $corner] $macro_libraries] {
    read_liberty $library
}

# DESIGN
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set top [$block getName]

switch $view {
    abstract {
        # ABSTRACT
        # Layers up to the top signal layer are closed over the whole die. Above it only the
        # block's own shapes are kept, so the chip can still route M8 between the straps, and the
        # M9 straps, which are the supply pins, are not repeated as obstructions.
        write_abstract_lef -bloat_occupied_layers $work/abstract_closed.lef
        write_abstract_lef $work/abstract_shapes.lef
        set closed [read [open $work/abstract_closed.lef]]
        set shapes [read [open $work/abstract_shapes.lef]]
        set layer_pattern {LAYER (\S+) ;\n((?:[ \t]+RECT [^\n]*\n)+)}

        set tech [ord::get_db_tech]
        set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
        proc above_signals {layer} {
            set tech_layer [[ord::get_db_tech] findLayer $layer]
            return [expr {[$tech_layer getType] eq "ROUTING" && [$tech_layer getRoutingLevel] > $::top_level}]
        }

        set obstruction_start [string first "\n  OBS\n" $closed]
        set pins [string range $closed 0 $obstruction_start]
        set pin_rects {}
        foreach {match layer rects} [regexp -all -inline $layer_pattern $pins] {
            foreach rect [split [string trim $rects] \n] {
                dict set pin_rects "$layer [string trim $rect]" 1
            }
        }
        set upper_shapes {}
        foreach {match layer rects} [regexp -all -inline $layer_pattern [string range $shapes [string first "\n  OBS\n" $shapes] end]] {
            if {![above_signals $layer]} continue
            foreach rect [split [string trim $rects] \n] {
                if {![dict exists $pin_rects "$layer [string trim $rect]"]} {
                    dict lappend upper_shapes $layer "     [string trim $rect]"
                }
            }
        }

        set obstructions ""
        foreach {match layer rects} [regexp -all -inline $layer_pattern [string range $closed $obstruction_start end]] {
            if {[above_signals $layer]} {
                if {![dict exists $upper_shapes $layer]} continue
                set rects "[join [dict get $upper_shapes $layer] \n]\n"
            }
            append obstructions "    LAYER $layer ;\n$rects"
        }
        set lef [open $views/$top.lef w]
        puts -nonewline $lef "$pins  OBS\n$obstructions  END\nEND $top\nEND LIBRARY\n"
        close $lef
    }

    netlist {
        # NETLISTS
        # Taps, fill and decap have no timing view and drive nothing, so the logical netlist
        # leaves them out. The physical one keeps them, with the supply connections.
        set physical_only {}
        foreach library [[ord::get_db] getLibs] {
            foreach master [$library getMasters] {
                if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
                    lappend physical_only [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical_only $views/$top.v
        write_verilog -include_pwr_gnd $views/${top}_physical.v
    }

    sdc {
        # CONSTRAINTS
        # Written from the routed design with one corner's parasitics, so the port delays name
        # the reference pins that the clock tree gives them at that corner and the file needs no
        # helper script.
        read_spef $::env(SPEF)
        set ::clock_tree_built 1
        read_sdc $::env(SDC)
        write_sdc $views/${top}_$::env(MODE)_${corner}.sdc
    }

    model {
        # TIMING MODEL
        # The SDC has no set_driving_cell, because the model would count the clock port's driver
        # into every arc.
        set ::clock_tree_built 1
        read_sdc $::env(SDC)
        read_spef $::env(SPEF)
        write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
    }

    default {
        error "views: no view named $view"
    }
}

source [file join [file dirname [info script]] load.tcl]

# TIMING SETUP
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS AND DESIGN RULES
estimate_parasitics -placement
buffer_ports -inputs -outputs

# OUTPUT PATHS
# A layout that names output path cells drives every output from its flop's QN through one
# inverter and one buffer of those cells. Both cells and the two nets after the inverter are
# dont_touch from here on, so repair and leakage recovery keep the clock-to-output arcs as built.
# The inverter is placed at its flop, and cells that drove only the port buffer are removed.
if {[info exists output_path_cells]} {
    lassign $output_path_cells inverter_name buffer_name
    set inverter_master [[ord::get_db] findMaster $inverter_name]
    set buffer_master [[ord::get_db] findMaster $buffer_name]
    set rebuilt 0
    set removed 0
    set paths [open $reports/output_paths.txt w]
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set port [$bterm getName]
        set port_net [$bterm getNet]
        set driver [expr {$port_net eq "NULL" ? "NULL" : [$port_net getFirstOutput]}]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            error "output paths: $port has no port buffer"
        }
        set buffer [$driver getInst]
        set buffer_input [$buffer findITerm A]

        # The path back from the buffer passes buffers and inverters up to a flop.
        set net [$buffer_input getNet]
        set inversions 0
        set chain {}
        while 1 {
            set source [$net getFirstOutput]
            if {$source eq "NULL"} {
                error "output paths: $port has no driver behind its buffer"
            }
            set inst [$source getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF)} $master] && [[$source getMTerm] getName] eq "QN"} break
            if {![regexp {^(BUF|INV)} $master]} {
                error "output paths: $port is driven from $master [$inst getName], not from a flop"
            }
            lappend chain $inst
            incr inversions [string match INV* $master]
            set net [[$inst findITerm A] getNet]
        }
        set flop $inst
        set flipped [expr {$inversions % 2 == 0}]
        if {$flipped && ![string match $output_path_flipped $port]} {
            error "output paths: $port would change polarity, [llength $chain] cells from [$flop getName]"
        }

        set index $rebuilt
        set inverter [odb::dbInst_create $block $inverter_master "output_inverter_$index"]
        set inverter_net [odb::dbNet_create $block "output_inverter_net_$index"]
        [$inverter findITerm A] connect $net
        [$inverter findITerm Y] connect $inverter_net
        $buffer_input disconnect
        $buffer_input connect $inverter_net
        lassign [$flop getLocation] x y
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
        if {[$buffer getMaster] ne $buffer_master} {
            $buffer swapMaster $buffer_master
        }

        # Cells left without a load are removed back to the flop.
        foreach inst $chain {
            set output [$inst findITerm Y]
            set output_net [$output getNet]
            if {[llength [$output_net getITerms]] > 1 || [llength [$output_net getBTerms]]} break
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output_net
            incr removed
        }

        foreach object [list $inverter $buffer $inverter_net $port_net] {
            $object setDoNotTouch 1
        }
        puts $paths [format "%-20s %-48s %d cells before%s" $port [$flop getName] [llength $chain] \
            [expr {$flipped ? ", one more inversion" : ""}]]
        incr rebuilt
    }
    close $paths
    puts "output paths: $rebuilt outputs from QN through $inverter_name and $buffer_name, $removed cells removed"
    estimate_parasitics -placement
}

repair_design

# Sign-off wants a buffer at every port that switches, so later repair may size the port
# buffers but never remove them.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
}

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies $block
check_constrained
write_stage

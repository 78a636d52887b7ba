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

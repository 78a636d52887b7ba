set load_fast_corner 1
source [file join [file dirname [info script]] load.tcl]

# TIMING SETUP
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocks them well before the flops.
# Each SRAM clock pin is taken off its net here and hung after the tree on the leaf net of the
# nearest flop that shared that net.
proc nearest_flop {iterm} {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance inf
    foreach other [[$iterm getNet] getITerms] {
        set inst [$other getInst]
        if {[[$inst getMaster] isBlock] || [[$other getMTerm] getName] ne "CLK"} continue
        if {![string match *DF* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $sram_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set flop [nearest_flop $iterm]
        if {$flop eq ""} {
            error "cts: no flop shares the clock of [$inst getName]/$pin"
        }
        lappend sram_clocks $iterm $flop
        $iterm disconnect
    }
}

# TREES
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# Each SRAM's clock pins get a buffer of their own on that leaf net, placed beside the pins, so
# that the SRAM's pin load and the wire to it don't slow the clock edge at the leaf's flops.
set sram_buffers {}
foreach {iterm flop} $sram_clocks {
    set inst [$iterm getInst]
    if {![dict exists $sram_buffers [$inst getName]]} {
        set index [dict size $sram_buffers]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] "sram_clock_buffer_$index"]
        set net [odb::dbNet_create $block "sram_clock_$index"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$flop findITerm CLK] getNet]
        [$buffer findITerm Y] connect $net
        lassign [$iterm getAvgXY] found x y
        $buffer setLocation [expr {$x - round($sram_clock_buffer_offset * [$block getDbUnitsPerMicron])}] $y
        $buffer setPlacementStatus PLACED
        dict set sram_buffers [$inst getName] $net
    }
    $iterm connect [dict get $sram_buffers [$inst getName]]
}

# The nets between tree cells, above the leaf nets, keep to the upper clock layers. The root
# buffer counts as a tree cell where the buffer list leaves it out.
set tree_buffers [lsort -unique [concat $clock_buffers [list $clock_root_buffer]]]
set tree_masters [concat $tree_buffers $clock_gate_cells]
set trunk_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $tree_buffers} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set loads [lmap load [$net getITerms] {
            expr {[$load isInputSignal] ? [[[$load getInst] getMaster] getName] : [continue]}
        }]
        if {[llength $loads] && [llength [lmap load $loads {expr {$load in $tree_masters ? [continue] : $load}}]] == 0} {
            lappend trunk_nets [$net getName]
        }
    }
}
puts "cts: [llength $trunk_nets] trunk nets on $clock_trunk_layers"
if {[llength $trunk_nets]} {
    set_net_routing -layers $clock_trunk_layers [get_nets $trunk_nets]
}

# REPAIR
# Port delays follow the mean clock arrival, so the constraints are read again on the built tree.
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report_stage cts
source [file join [file dirname [info script]] clock_report.tcl]

global_connect
check_supplies $block
check_constrained
write_stage

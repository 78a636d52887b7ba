source [file join [file dirname [info script]] load.tcl]
source $::env(OUTLIERS_SETTINGS)
source $::env(PATCH)

proc patch_net {block reference} {
    lassign $reference kind name pin
    if {$kind eq "leaf"} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "patch: no register $name in the layout"
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            error "patch: $name/$pin drives no net in the layout"
        }
        return $net
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc patch_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "patch: no cell $name"
    }
    return $master
}

# NEW FLOPS
# Each becomes the scan flop of its drive and threshold, as in the flow's scan swap. It starts on
# the clock net of its lane's STALL register and with its scan input on its own output; placement
# moves it to a leaf of that branch and the scan stage puts it into a chain.
foreach flop $patch_flops {
    lassign $flop name cell stall pins
    if {[$block findInst $name] ne "NULL"} {
        error "patch: the layout already has $name"
    }
    set peer [$block findInst $stall]
    if {$peer eq "NULL"} {
        error "patch: no STALL register $stall in the layout"
    }
    set inst [odb::dbInst_create $block [patch_master [regsub {^DFFHQN} $cell SDFH]] $name]
    foreach {pin reference} $pins {
        if {$pin eq "CLK"} continue
        [$inst findITerm $pin] connect [patch_net $block $reference]
    }
    [$inst findITerm CLK] connect [[$peer findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$peer findITerm SE] getNet]
    [$inst findITerm SI] connect [[$inst findITerm QN] getNet]
}

# CONE GATES
foreach gate $patch_gates {
    lassign $gate name cell pins
    set inst [odb::dbInst_create $block [patch_master $cell] $name]
    foreach {pin reference} $pins {
        [$inst findITerm $pin] connect [patch_net $block $reference]
    }
}

# READ TERMS
# The frozen read mux stays on the flop's old data net, and the kept term is ORed in after it.
set or_master [patch_master $patch_or_cell]
set count 0
foreach term $patch_terms {
    lassign $term kept flop_name
    set flop [$block findInst $flop_name]
    if {$flop eq "NULL"} {
        error "patch: no read data flop $flop_name in the layout"
    }
    set data [$flop findITerm D]
    set old_net [$data getNet]
    set new_net [odb::dbNet_create $block "outliers_net_or$count"]
    set gate [odb::dbInst_create $block $or_master "outliers_cell_or$count"]
    $data disconnect
    $data connect $new_net
    [$gate findITerm A] connect $old_net
    [$gate findITerm B] connect [patch_net $block [list net $kept]]
    [$gate findITerm Y] connect $new_net
    incr count
}

# SWEEP
# A copied gate whose output reaches no pin is removed, and the sweep repeats until none is left.
set swept 0
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match outliers_cell* [$inst getName]]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
                set used 1
            }
        }
        if {!$used} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$iterm isOutputSignal]} {
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $inst
            incr swept
            set removed 1
        }
    }
}
# Every net of the patch has one driver and at least one load.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set drivers 0
        set loads 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                incr drivers
            } else {
                incr loads
            }
        }
        if {$drivers != 1 || $loads + [$net getBTermCount] == 0} {
            error "patch: net [$net getName] has $drivers drivers and $loads loads"
        }
    }
}
puts "logic: [llength $patch_flops] flops, [llength $patch_gates] cone gates and $count OR gates added, $swept swept"

global_connect
check_supplies $block
read_constraints $::env(SDC)
check_constrained
write_stage

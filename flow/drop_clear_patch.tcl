source [file join [file dirname [info script]] load.tcl]

# GATE TABLE
set gates {}
set moves {}
set table [open $::env(PATCH_TABLE)]
foreach line [split [read $table] \n] {
    set words [split $line \t]
    if {[string match #* $line] || [llength $words] < 2 || [lindex $words 0] eq "gate" || [lindex $words 1] eq "instance"} {
        continue
    }
    if {[lindex $words 0] eq "move"} {
        lappend moves [lrange $words 1 4]
    } else {
        lappend gates [lrange $words 0 2]
    }
}
close $table
if {![llength $gates] || ![llength $moves]} {
    error "patch: no gates or no moves in $::env(PATCH_TABLE)"
}

# PLACES
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "patch: no instance $name"
    }
    return $inst
}

# Each gate is placed by the cells it joins: the drivers of the existing nets it reads and the
# instances whose pins move onto the nets it drives. A gate that joins only other gates of the
# table takes the mean of theirs.
set anchors {}
foreach gate $gates {
    lassign $gate name kind pins
    set points {}
    foreach pin_net $pins {
        lassign [split $pin_net =] pin net_name
        set net [$block findNet $net_name]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend points [centre [$iterm getInst]]
                }
            }
        }
        foreach move $moves {
            if {[lindex $move 3] eq $net_name} {
                lappend points [centre [find_inst $block [lindex $move 0]]]
            }
        }
    }
    dict set anchors $name $points
}

proc mean {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# A gate also leans towards the gates of the table it joins, so that the clear's chain stays short.
set direct $anchors
foreach gate $gates {
    lassign $gate name kind pins
    set points [dict get $direct $name]
    foreach pin_net $pins {
        set net_name [lindex [split $pin_net =] 1]
        foreach other $gates {
            set other_points [dict get $direct [lindex $other 0]]
            if {[lindex $other 0] ne $name && [llength $other_points]
                && [lsearch -exact [lmap item [lindex $other 2] {lindex [split $item =] 1}] $net_name] >= 0} {
                lappend points [mean $other_points]
            }
        }
    }
    dict set anchors $name $points
}

# SPARE CHOICE
# Each gate takes the nearest unused spare of its kind, in table order.
set spares {}
foreach inst [$block getInsts] {
    if {[string match $::env(SPARE_PATTERN) [$inst getName]]} {
        dict lappend spares [[$inst getMaster] getName] $inst
    }
}
set used {}
set chosen {}
foreach gate $gates {
    lassign $gate name kind pins
    if {![llength [dict get $anchors $name]]} {
        error "patch: $name joins no placed cell"
    }
    lassign [mean [dict get $anchors $name]] x y
    set best ""
    foreach inst [dict get $spares $kind$spare_suffix] {
        if {[dict exists $used [$inst getName]]} continue
        lassign [centre $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "patch: no unused spare $kind left"
    }
    dict set used [$best getName] $name
    dict set chosen $name [list $best $best_distance]
    puts [format "patch: %-18s %-8s %-24s %6.2f um from its cells" $name $kind [$best getName] \
        [expr {$best_distance / double([$block getDefUnits])}]]
}

# NETS
# A spare flop keeps the net on its QN, which is its scan link, and the table's name for that
# net stands for it.
set changed {}
set aliases {}
foreach gate $gates {
    lassign $gate name kind pins
    set inst [lindex [dict get $chosen $name] 0]
    if {[string match SDFH* $kind]} {
        foreach pin_net $pins {
            lassign [split $pin_net =] pin net_name
            if {$pin eq "QN"} {
                dict set aliases $net_name [[[$inst findITerm QN] getNet] getName]
            }
        }
    }
}

proc patch_net {block name} {
    upvar aliases aliases changed changed
    if {[dict exists $aliases $name]} {
        set name [dict get $aliases $name]
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
    }
    dict set changed [$net getName] 1
    return $net
}

# The database refuses to change a dont_touch net, so a tie net is freed for the move and held
# again afterwards.
set held_nets {}
proc move_pin {iterm net} {
    upvar changed changed held_nets held_nets
    set old [$iterm getNet]
    foreach touched [list $old $net] {
        if {$touched ne "NULL" && [$touched isDoNotTouch]} {
            dict set held_nets [$touched getName] 1
            $touched setDoNotTouch 0
        }
    }
    if {$old ne "NULL"} {
        dict set changed [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
}

# SPARE CONNECTIONS
# A used spare gate is an ordinary cell from here on, so it loses its dont_touch.
foreach name [dict keys $used] {
    [$block findInst $name] setDoNotTouch 0
}
set listing [open $reports/patch_used.tsv w]
puts $listing "gate\tkind\tinstance\tpin\tnet"
foreach gate $gates {
    lassign $gate name kind pins
    set inst [lindex [dict get $chosen $name] 0]
    foreach pin_net $pins {
        lassign [split $pin_net =] pin net_name
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "patch: [$inst getName] has no pin $pin"
        }
        set net [patch_net $block $net_name]
        if {[$iterm getNet] ne $net} {
            move_pin $iterm $net
        }
        puts $listing "$name\t$kind\t[$inst getName]\t$pin\t[$net getName]"
    }
}

# MOVED PINS
# A pin tied low goes onto the low tie of the nearest spare group.
foreach move $moves {
    lassign $move inst_name pin from to
    set inst [find_inst $block $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $from} {
        error "patch: $inst_name $pin is not on $from"
    }
    if {$to eq "tie_lo"} {
        lassign [centre $inst] x y
        set best ""
        foreach tie [dict get $spares TIELOx1$spare_suffix] {
            lassign [centre $tie] tie_x tie_y
            set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $tie
                set best_distance $distance
            }
        }
        set net [[$best findITerm L] getNet]
        dict set changed [$net getName] 1
    } else {
        set net [patch_net $block $to]
    }
    move_pin $iterm $net
    puts $listing "move\t[[$inst getMaster] getName]\t$inst_name\t$pin\t[$net getName]"
}
close $listing

# WIRES
# Every net whose pins changed loses its wiring and is routed again. No other net is touched.
set listing [open $reports/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $listing $name
}
close $listing
foreach name [dict keys $held_nets] {
    [$block findNet $name] setDoNotTouch 1
}
puts "patch: [dict size $used] spares used, [llength $moves] pins moved, [dict size $changed] nets changed"

check_supplies $block
write_stage

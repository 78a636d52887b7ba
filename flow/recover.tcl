set load_fast_corner 1
source [file join [file dirname [info script]] load.tcl]

# TIMING SETUP
set ::clock_tree_built 1
read_constraints $::env(SDC)
set spef [file rootname $::env(STAGE_IN)].spef
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}

proc sequential {master} {
    return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}]
}

# CLOCK NETWORK
# Every buffer, inverter and gate from the clock ports to the register and SRAM clock pins keeps
# its cell, since no data path holds back a swap there and one slower SRAM clock buffer would
# take that SRAM past the insertion limit.
set clock_cells [dict create]
set nets {}
foreach port [list $core_clock $register_clock] {
    lappend nets [[$block findBTerm $port] getNet]
}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [dict exists $clock_cells [$inst getName]]} continue
        if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} continue
        if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
        dict set clock_cells [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}
puts "recover: [dict size $clock_cells] clock network cells kept"

# SRAM PATHS
# Cells between a register and an SRAM pin, both ways, keep the larger margin, because the SRAM
# timing views are typical only.
proc sram_cone {block direction} {
    set found [dict create]
    set nets {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
            if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
                lappend nets [$iterm getNet]
            }
        }
    }
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[sequential [$inst getMaster]]} continue
            if {$direction eq "in" && ![$iterm isOutputSignal]} continue
            if {$direction eq "out" && ![$iterm isInputSignal]} continue
            if {[dict exists $found [$inst getName]]} continue
            dict set found [$inst getName] 1
            foreach other [$inst getITerms] {
                if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND}} continue
                if {($direction eq "in" && [$other isInputSignal]) || ($direction eq "out" && [$other isOutputSignal])} {
                    lappend nets [$other getNet]
                }
            }
        }
    }
    return $found
}
set sram_cells [dict merge [sram_cone $block in] [sram_cone $block out]]
puts "recover: [dict size $sram_cells] cells on paths to or from SRAM pins"

# CANDIDATES
proc barred {name} {
    foreach pattern $::dont_use_cells {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc output_slack {pin} {
    set slack [get_property [get_pins $pin] slack_max]
    return [expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}]
}

# LVT and SLVT data cells with an RVT twin that synthesis and repair may use.
set candidates {}
set untimed_kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $name -> base vt]} continue
    if {[regexp {^(TAP|FILL|DECAP)} $name] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $name]} continue
    if {[dict exists $clock_cells [$inst getName]] || [$inst isDoNotTouch]} continue
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
    if {$twin eq "NULL" || [barred [$twin getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    if {$output eq ""} continue
    # A part may keep the cells whose output no timed path passes, such as the buffers of scan_en
    # and test_mode, which functional mode holds by case analysis. Their slew is judged all the
    # same, and the flow's timing cannot see it.
    if {[info exists recover_keep_untimed] && $recover_keep_untimed && [output_slack $output] >= 1e9} {
        incr untimed_kept
        continue
    }
    set margin [expr {[dict exists $sram_cells [$inst getName]] ? $recover_sram_margin : $recover_margin}]
    lappend candidates [list $inst $master $twin $output $margin]
}
puts "recover: [llength $candidates] LVT and SLVT data cells with an RVT twin, $untimed_kept untimed ones kept"

proc leakage {} {
    return [lindex [sta::design_power [sta::find_corner ss]] 2]
}

set leakage_before [leakage]
set setup_before [sta::worst_slack -max -corner ss]

# SWAPS
# Cells go to RVT in rounds, from the most slack down. After each round every swapped cell whose
# output has fallen below its margin goes back, whichever round swapped it, until none has.
set swapped {}
set remaining $candidates
foreach threshold $recover_thresholds {
    set round {}
    set kept {}
    foreach candidate $remaining {
        lassign $candidate inst master twin pin margin
        if {[output_slack $pin] >= $margin + $threshold} {
            lappend round $candidate
        } else {
            lappend kept $candidate
        }
    }
    foreach candidate $round {
        lassign $candidate inst master twin
        $inst swapMaster $twin
    }
    set swapped [concat $swapped $round]
    set reverted 0
    for {set pass 0} {$pass < 10} {incr pass} {
        set late {}
        set held {}
        foreach candidate $swapped {
            lassign $candidate inst master twin pin margin
            if {[output_slack $pin] < $margin} {
                lappend late $candidate
            } else {
                lappend held $candidate
            }
        }
        if {![llength $late]} break
        foreach candidate $late {
            lassign $candidate inst master
            $inst swapMaster $master
            lappend kept $candidate
        }
        set swapped $held
        incr reverted [llength $late]
    }
    set remaining $kept
    puts [format "recover: round at %s ps, %d swapped, %d back, worst setup %.1f ps at SS" \
        $threshold [llength $round] $reverted [sta::worst_slack -max -corner ss]]
}

# CHECKS
set setup_after [sta::worst_slack -max -corner ss]
set hold_after [sta::worst_slack -min -corner ff]
set late 0
foreach candidate $swapped {
    lassign $candidate inst master twin pin margin
    if {[output_slack $pin] < $margin} {
        incr late
    }
}
if {$late} {
    error "recover: $late swapped cells end below their margin"
}

set summary [open $reports/recover_summary.txt w]
puts $summary [format "%-40s %10d" "clock network cells kept" [dict size $clock_cells]]
puts $summary [format "%-40s %10d" "cells on SRAM paths (margin $recover_sram_margin ps)" [dict size $sram_cells]]
puts $summary [format "%-40s %10d" "LVT and SLVT data cells with a twin" [llength $candidates]]
puts $summary [format "%-40s %10d" "cells swapped to RVT" [llength $swapped]]
puts $summary [format "%-40s %10.4f" "leakage before (mW, ss)" [expr {$leakage_before * 1e3}]]
puts $summary [format "%-40s %10.4f" "leakage after (mW, ss)" [expr {[leakage] * 1e3}]]
puts $summary [format "%-40s %10.1f" "worst setup slack ss before (ps)" $setup_before]
puts $summary [format "%-40s %10.1f" "worst setup slack ss after (ps)" $setup_after]
puts $summary [format "%-40s %10.1f" "worst hold slack ff after (ps)" $hold_after]
close $summary
puts [read [open $reports/recover_summary.txt]]

write_stage
file copy -force $spef [file rootname $::env(STAGE_OUT)].spef

# The design is loaded with propagated clocks and parasitics. Every figure is read at SS, and the
# report goes to REPORTS/<report_stage>_clock.txt.
set report_corner ss
set report [open $reports/${report_stage}_clock.txt w]

proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 2 $pin]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return {}
    }
    return [list $clock $early $late]
}

# INSERTION DELAY
set sinks [all_registers -clock_pins]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $sram_clock_pins {
        if {[$inst findITerm $pin] ne "NULL"} {
            lappend sinks [get_pins "[$inst getName]/$pin"]
        }
    }
}
set worst {}
set unclocked 0
foreach pin $sinks {
    set arrival [clock_arrival $pin $report_corner]
    if {![llength $arrival]} {
        incr unclocked
        continue
    }
    lassign $arrival clock early late
    dict set arrivals [get_full_name $pin] [list $clock $early $late]
    if {![dict exists $worst $clock] || $late > [lindex [dict get $worst $clock] 0]} {
        dict set worst $clock [list $late [get_full_name $pin]]
    }
}
puts $report "INSERTION DELAY (ps, $report_corner, limit $insertion_limit)"
set overall 0
dict for {clock found} $worst {
    lassign $found late pin
    puts $report [format "  %-8s %7.1f  %s" $clock $late $pin]
    set overall [expr {max($overall, $late)}]
}
puts $report [format "  %-8s %7.1f  %s" worst $overall [expr {$overall <= $insertion_limit ? "met" : "MISSED"}]]
puts $report "  sinks without a rising clock edge: $unclocked"

# PORT REGISTERS
# Registers that capture from an input or launch to an output, with their spread about the mean.
set port_flops {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    lappend port_flops [get_full_name [get_cells -of_objects $pin]]
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    lappend port_flops [get_full_name [get_cells -of_objects $pin]]
}
set spread {}
foreach name [lsort -unique $port_flops] {
    foreach pin [list $name/CLK] {
        if {![dict exists $arrivals $pin]} continue
        lassign [dict get $arrivals $pin] clock early late
        dict lappend spread $clock [expr {($early + $late) / 2.0}]
    }
}
puts $report "\nPORT REGISTERS (ps, $report_corner, mean of early and late arrival)"
dict for {clock times} $spread {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $report [format "  %-8s %5d registers  mean %6.1f  skew %5.1f  farthest from mean %5.1f" \
        $clock [llength $times] $mean [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}]]
}

# RECURSION SLACK
puts $report "\nRECURSION SLACK (ps, $report_corner, setup, paths at gen_lane\[N\].u_lane.u_quantizer.west_recon*)"
set lanes [lsort -integer -unique [lmap cell [get_cells -quiet gen_lane*.u_lane.u_quantizer.west_recon*] {
    regexp {gen_lane\[(\d+)\]} [get_full_name $cell] -> lane
    set lane
}]]
if {![llength $lanes]} {
    error "clock report: no register gen_lane\[N\].u_lane.u_quantizer.west_recon*"
}
foreach lane $lanes {
    set cells [get_cells "gen_lane?$lane?.u_lane.u_quantizer.west_recon*"]
    set slack inf
    foreach direction {-to -from} {
        foreach path [find_timing_paths $direction $cells -path_delay max -corner $report_corner -group_path_count 1] {
            set slack [expr {min($slack, [$path slack])}]
        }
    }
    puts $report [format "  lane %d  %7.1f  (%d registers)" $lane [sta::time_sta_ui $slack] [llength $cells]]
}
close $report
puts [read [open $reports/${report_stage}_clock.txt]]

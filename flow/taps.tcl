source [file join [file dirname [info script]] load.tcl]

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Every site of every row, short rows beside the macros included, must lie within the kit's
# tap distance of a tap in its own row.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($tap_reach * $dbu)}]
set tap [[ord::get_db] findMaster $tap_master]
set taps {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set centres {}
    if {[dict exists $taps [$box yMin]]} {
        foreach x [dict get $taps [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                lappend centres $x
            }
        }
    }
    if {![llength $centres]} {
        error "taps: row [$row getName] has no tap"
    }
    set centres [lsort -integer $centres]
    set gaps [list [expr {2 * ([lindex $centres 0] - [$box xMin])}] [expr {2 * ([$box xMax] - [lindex $centres end])}]]
    foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
        lappend gaps [expr {$right - $left}]
    }
    if {[tcl::mathfunc::max {*}$gaps] > 2 * $reach} {
        error "taps: row [$row getName] has sites beyond $tap_reach um of a tap"
    }
}

global_connect
check_supplies $block
write_stage

source $::env(FLOW_SETTINGS)
set_thread_count $::env(THREADS)

# A scratch session from the patched DEF. Every net that keeps its wiring becomes a special net
# with its shapes as special wires, so the router sees them as fixed metal and changes none of
# them. Only the changed nets are routed, and their wiring is spliced into the patched DEF.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]
set reports $::env(REPORTS)

set changed {}
set listing [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $listing]] \n] {
    if {[$block findNet $name] eq "NULL"} {
        error "route: no net $name"
    }
    dict set changed $name 1
}
close $listing

# HELD NETS
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "route: $held nets held as special wiring ($boxes shapes), [dict size $changed] nets to route"

# ROUTING
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $reports/drop_clear_congestion.rpt

file delete $reports/drop_clear_drc.rpt
detailed_route -output_drc $reports/drop_clear_drc.rpt -bottom_routing_layer $bottom_signal_layer \
    -top_routing_layer $top_signal_layer
set violations 0
if {[file exists $reports/drop_clear_drc.rpt]} {
    set violations [regexp -all -line {^violation type:} [read [open $reports/drop_clear_drc.rpt]]]
}
puts "route: $violations violations after detailed routing"
if {$violations} {
    error "route: $violations violations after detailed routing"
}

# Each changed net must now have wiring.
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        error "route: $name has no wiring"
    }
}
write_def $::env(ROUTED_DEF)

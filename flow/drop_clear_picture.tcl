source $::env(FLOW_SETTINGS)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# USED SPARES AND CHANGED NETS
set used {}
set listing [open $::env(PATCH_USED)]
foreach line [lrange [split [string trim [read $listing]] \n] 1 end] {
    lassign [split $line \t] gate kind name
    if {$gate ne "move"} {
        dict set used $name $gate
    }
}
close $listing
set changed {}
set listing [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $listing]] \n] {
    lappend changed $name
}
close $listing

# MARKERS
# The Tcl binding of dbMarker addShape refuses a rectangle, so the shapes go through a marker
# file. A spare cell is one row high, so its frame is grown to be seen.
proc box_shape {box} {
    lassign $box x0 y0 x1 y1
    return "{\"type\": \"box\", \"points\": \[{\"x\": \"$x0\", \"y\": \"$y0\"}, {\"x\": \"$x1\", \"y\": \"$y1\"}\]}"
}
set spare_markers {}
set frames {}
dict for {name gate} $used {
    set box [[$block findInst $name] getBBox]
    set frame [list [expr {[$box xMin] / $dbu - 0.4}] [expr {[$box yMin] / $dbu - 0.3}] \
        [expr {[$box xMax] / $dbu + 0.4}] [expr {[$box yMax] / $dbu + 0.3}]]
    dict set frames $name $frame
    lappend spare_xs [lindex $frame 0] [lindex $frame 2]
    lappend spare_ys [lindex $frame 1] [lindex $frame 3]
    lappend spare_markers "{\"comment\": \"$gate $name\", \"visible\": \"true\", \"shape\": \[[box_shape $frame]\]}"
}
# The changed nets' shapes come from the final stage, since this session has no wire iterator.
set file [open $::env(CHANGED_SHAPES)]
set net_markers {}
set xs {}
set ys {}
foreach line [split [string trim [read $file]] \n] {
    set boxes {}
    foreach {x0 y0 x1 y1} [lrange $line 1 end] {
        lappend boxes [box_shape [list $x0 $y0 $x1 $y1]]
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    lappend net_markers "{\"comment\": \"[lindex $line 0]\", \"visible\": \"true\", \"shape\": \[[join $boxes ,]\]}"
}
close $file
if {[llength $net_markers] != [llength $changed]} {
    error "[llength $net_markers] changed nets with shapes, not [llength $changed]"
}
set marker_file [file rootname $::env(PICTURE)].json
set file [open $marker_file w]
puts $file "{\"Release 1.2\": {\"violations\": \[\n[join [concat $net_markers $spare_markers] ,\n]\n\]}}"
close $file
set chip [$block getChip]
odb::dbMarkerCategory_fromJSON $chip $marker_file
set category [$chip findMarkerCategory "Release 1.2"]
if {$category eq "NULL" || [$category getMarkerCount] != [llength $changed] + [dict size $used]} {
    error "markers read back do not match the [llength $changed] changed nets and [dict size $used] used spares"
}
gui::select_marker_category $category

# LABELS
# One label a group, naming the gates it gives, since the used cells of a group stand side by side.
set group_gates {}
set group_frames {}
dict for {name frame} $frames {
    regexp {^spare_(g\d+)_} $name -> group
    dict lappend group_gates $group [dict get $used $name]
    dict lappend group_frames $group $frame
}
set below 0
foreach group [lsort [dict keys $group_gates]] {
    set gates [dict get $group_gates $group]
    set x0 {}
    set y0 {}
    set y1 {}
    foreach frame [dict get $group_frames $group] {
        lappend x0 [lindex $frame 0] [lindex $frame 2]
        lappend y0 [lindex $frame 1]
        lappend y1 [lindex $frame 3]
    }
    set x [expr {([tcl::mathfunc::min {*}$x0] + [tcl::mathfunc::max {*}$x0]) / 2}]
    set text "$group: [join [lsort $gates] {, }]"
    if {$below} {
        gui::add_label $x [expr {[tcl::mathfunc::min {*}$y0] - 0.3}] $text "top center" white 10
    } else {
        gui::add_label $x [expr {[tcl::mathfunc::max {*}$y1] + 0.3}] $text "bottom center" white 10
    }
    set below [expr {!$below}]
}

# Routing and supply layers are hidden, so the changed nets' markers stand out over the cells.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false

# IMAGES
# The whole die, and the area around the used spares. A failed write is only a warning, so
# old pictures are removed first and the new ones looked for after.
set die [$block getDieArea]
set margin 4.0
set detail_margin 12.0
foreach {picture area width} [list \
    $::env(PICTURE) [list [expr {[$die xMin] / $dbu - $margin}] [expr {[$die yMin] / $dbu - $margin}] \
        [expr {[$die xMax] / $dbu + $margin}] [expr {[$die yMax] / $dbu + $margin}]] 720 \
    $::env(DETAIL_PICTURE) [list [expr {[tcl::mathfunc::min {*}$spare_xs] - $detail_margin}] \
        [expr {[tcl::mathfunc::min {*}$spare_ys] - $detail_margin}] \
        [expr {[tcl::mathfunc::max {*}$spare_xs] + $detail_margin}] \
        [expr {[tcl::mathfunc::max {*}$spare_ys] + $detail_margin}]] 900] {
    file delete $picture
    save_image -area $area -width $width $picture
    if {![file exists $picture]} {
        error "no picture written to $picture"
    }
}
puts "marked: [dict size $used] used spares, [llength $changed] changed nets"

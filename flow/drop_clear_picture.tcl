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
puts $file "{\"Changed nets\": {\"violations\": \[\n[join $net_markers ,\n]\n\]},"
puts $file " \"Used spares\": {\"violations\": \[\n[join $spare_markers ,\n]\n\]}}"
close $file
set chip [$block getChip]
odb::dbMarkerCategory_fromJSON $chip $marker_file
foreach {category count} [list "Changed nets" [llength $changed] "Used spares" [dict size $used]] {
    set found [$chip findMarkerCategory $category]
    if {$found eq "NULL" || [$found getMarkerCount] != $count} {
        error "$category: markers read back do not match the $count expected"
    }
    gui::select_marker_category $found
}

# LABELS
dict for {name frame} $frames {
    lassign $frame x0 y0 x1 y1
    gui::add_label [expr {($x0 + $x1) / 2}] [expr {$y1 + 0.2}] [dict get $used $name] "bottom center" white 9
}

# IMAGES
# The whole die, and the part that the changed nets span. A failed write is only a warning, so
# old pictures are removed first and the new ones looked for after.
set die [$block getDieArea]
set margin 4.0
set detail_margin 6.0
foreach {picture area width} [list \
    $::env(PICTURE) [list [expr {[$die xMin] / $dbu - $margin}] [expr {[$die yMin] / $dbu - $margin}] \
        [expr {[$die xMax] / $dbu + $margin}] [expr {[$die yMax] / $dbu + $margin}]] 720 \
    $::env(DETAIL_PICTURE) [list [expr {[tcl::mathfunc::min {*}$xs] - $detail_margin}] \
        [expr {[tcl::mathfunc::min {*}$ys] - $detail_margin}] \
        [expr {[tcl::mathfunc::max {*}$xs] + $detail_margin}] \
        [expr {[tcl::mathfunc::max {*}$ys] + $detail_margin}]] 900] {
    file delete $picture
    save_image -area $area -width $width $picture
    if {![file exists $picture]} {
        error "no picture written to $picture"
    }
}
puts "marked: [dict size $used] used spares, [llength $changed] changed nets"

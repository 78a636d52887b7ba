source $::env(FLOW_SETTINGS)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GROUP BOXES
foreach inst [$block getInsts] {
    if {![regexp {^spare_(g\d+)_} [$inst getName] -> group]} {
        continue
    }
    set box [$inst getBBox]
    lappend xs($group) [$box xMin] [$box xMax]
    lappend ys($group) [$box yMin] [$box yMax]
}
if {![array size xs]} {
    error "no spare cells in $::env(PICTURE_DEF)"
}

# A group is one row high, so its box is grown to be seen at this scale. A marker narrower than
# about 7 um is drawn as a cross at 720 px, hence the wider margin east and west.
foreach group [lsort [array names xs]] {
    set boxes($group) [list \
        [expr {[tcl::mathfunc::min {*}$xs($group)] / double($dbu) - 1.5}] \
        [expr {[tcl::mathfunc::min {*}$ys($group)] / double($dbu) - 1.0}] \
        [expr {[tcl::mathfunc::max {*}$xs($group)] / double($dbu) + 1.5}] \
        [expr {[tcl::mathfunc::max {*}$ys($group)] / double($dbu) + 1.0}]]
}

# MARKERS
# The Tcl binding of dbMarker addShape refuses a rectangle, so the boxes are read from a
# marker file instead. Each group has a second box 0.3 um outside the first, so the frame is
# two pixels wide.
proc box_shape {x0 y0 x1 y1} {
    return "{\"type\": \"box\", \"points\": \[{\"x\": \"$x0\", \"y\": \"$y0\"}, {\"x\": \"$x1\", \"y\": \"$y1\"}\]}"
}
set markers {}
foreach group [lsort [array names boxes]] {
    lassign $boxes($group) x0 y0 x1 y1
    set outer [box_shape [expr {$x0 - 0.3}] [expr {$y0 - 0.3}] [expr {$x1 + 0.3}] [expr {$y1 + 0.3}]]
    lappend markers "{\"comment\": \"$group\", \"visible\": \"true\", \"shape\": \[[box_shape $x0 $y0 $x1 $y1], $outer\]}"
}
set marker_file [file rootname $::env(PICTURE)].json
set file [open $marker_file w]
puts $file "{\"Spare groups\": {\"violations\": \[\n[join $markers ,\n]\n\]}}"
close $file
set chip [$block getChip]
odb::dbMarkerCategory_fromJSON $chip $marker_file
set category [$chip findMarkerCategory "Spare groups"]
if {[$category getMarkerCount] != [array size boxes]} {
    error "[$category getMarkerCount] markers read back for [array size boxes] spare groups"
}
gui::select_marker_category $category

# LABELS
# Above the box, or below it where the group shares its place with a higher one (the groups
# in the channel between the memories).
foreach group [array names boxes] {
    lassign $boxes($group) x0 y0 x1 y1
    set below 0
    foreach other [array names boxes] {
        lassign $boxes($other) u0 v0 u1 v1
        if {$other ne $group && $u0 < $x1 && $x0 < $u1 && $v0 < $y1 && $y0 < $v1 && $v0 > $y0} {
            set below 1
        }
    }
    if {$below} {
        gui::add_label [expr {($x0 + $x1) / 2}] [expr {$y0 - 0.3}] $group "top center" white 10
    } else {
        gui::add_label [expr {($x0 + $x1) / 2}] [expr {$y1 + 0.3}] $group "bottom center" white 10
    }
}

# IMAGE
# The GUI has no window offscreen, so the area is given: the die and its pins. A failed write
# is only a warning, so the old picture is removed first and the new one looked for after.
file delete $::env(PICTURE)
set die [$block getDieArea]
set margin 4.0
save_image -area [list [expr {[$die xMin] / double($dbu) - $margin}] [expr {[$die yMin] / double($dbu) - $margin}] \
    [expr {[$die xMax] / double($dbu) + $margin}] [expr {[$die yMax] / double($dbu) + $margin}]] -width 720 $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
    error "no picture written to $::env(PICTURE)"
}
puts "spare groups marked: [array size boxes]"

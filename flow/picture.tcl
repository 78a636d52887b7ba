source $::env(FLOW_SETTINGS)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
gui::set_display_controls "Instances/StdCells" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
save_image -width 1600 $::env(PICTURE)

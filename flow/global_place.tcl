source [file join [file dirname [info script]] load.tcl]

# TIMING SETUP
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# PLACEMENT
global_placement -timing_driven -routability_driven -density $placement_density

check_constrained
write_stage

source [file join [file dirname [info script]] load.tcl]

# TIMING SETUP
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS AND DESIGN RULES
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies $block
check_constrained
write_stage

source [file join [file dirname [info script]] load.tcl]

# SUPPLIES
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 and a mesh on M8 and M9 only, with no strap on M3 to M7. The grid builder
# reaches rails only from the first strap layer above them, and a horizontal M8 would leave every
# rail between its straps unconnected. M8 and M9 swap their preferred directions while the grid is
# built, so vertical M8 straps cross the rails and the SRAMs' horizontal M4 stripes, and
# horizontal M9 straps cross M8. No signal is routed on either layer.
set tech [ord::get_db_tech]
[$tech findLayer M8] setDirection VERTICAL
[$tech findLayer M9] setDirection HORIZONTAL

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M8 -width $mesh_width_m8 -pitch $mesh_pitch_m8 -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch_m9 -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M8} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $stack_cut_pitch

# SRAM GRID
# The histogram SRAM is narrower than the core mesh pitch, so each SRAM gets its own M8 straps at
# a pitch that crosses it several times, down to its M4 supply stripes.
# The core straps that the grid cuts end a wide-wire spacing short of its halo. Above and below
# the SRAM that halo is kept narrower than the row cut, so those straps still reach the rails of
# the nearest rows wherever the outline puts the macro, with whole via stacks.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $plane_master $histogram_master] \
    -halo [list $macro_halo $sram_grid_halo $macro_halo $sram_grid_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer M8 -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {M4 M8} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch $stack_cut_pitch

file delete $reports/failed_vias.rpt
tee -variable grid_log {pdngen -failed_via_report $reports/failed_vias.rpt}
[$tech findLayer M8] setDirection HORIZONTAL
[$tech findLayer M9] setDirection VERTICAL
if {[file exists $reports/failed_vias.rpt]} {
    error "power: vias that could not be made are listed in $reports/failed_vias.rpt"
}
if {[regexp {PDN-0257[^\n]*} $grid_log rails]} {
    error "power: rails beside a macro reach no strap: $rails"
}

# CHECKS
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/power_grid_$net.rpt} message]} {
        error "power: $net is not one connected grid: $message"
    }
}
check_supplies $block
write_stage

# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
    $platform_dir/lef/fakeram7_128x64.lef \
    $platform_dir/lef/fakeregfile_32x46.lef]

# SS corner. LVT comes first and sets the units (ps, fF); the RVT buffer is only the ports' driver.
set cell_libraries {}
foreach vt {LVT SLVT} {
    lappend cell_libraries \
        $library_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $library_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend cell_libraries $library_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
set macro_libraries [list \
    $library_dir/fakeram7_128x64.lib \
    $library_dir/fakeregfile_32x46.lib]

# FF corner, for hold. The SRAMs have one view, which serves both corners.
set fast_cell_libraries [string map {_SS_ _FF_} $cell_libraries]

# Flops without a scan twin (DFFHQx4, DFFLQx4), negative-edge, asynchronous and latch cells are
# barred, so every register maps to a DFFHQN that the scan swap can replace one for one.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*
    *_ASAP7_75t_R
}

# SYNTHESIS
set synthesis_effort high
set slvt_leak_price 0.2                ;# makes SLVT cells dearer than LVT, so they go only on late paths

# FLOORPLAN
set plane_master fakeram7_128x64
set histogram_master fakeregfile_32x46
set site_name asap7sc7p5t
set target_utilization 0.53            ;# cells, taps and macros over the core, at the start of placement
set aspect_ratio 1.6                   ;# width over height
set die_margin 2.16                    ;# room for the pins, eight rows
set plane_west_fraction 0.33           ;# west edge of the plane SRAM, as a share of the core width
set histogram_gap 12.0                 ;# channel between the plane and histogram SRAMs of a lane
set macro_halo 2.16                    ;# rows cut on every side of a macro
set hold_room 3.0                      ;# kept clear on the pin side for hold buffers

set sram_pin_layer M4

# PINS
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_length 0.6
set south_pin_gap 4.0                  ;# between lane 1's histogram SRAM and the first south pin

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set tap_reach 30                       ;# the kit's limit from any cell to a tap

# POWER
set rail_width 0.018
set rail_pitch 0.54
set mesh_width 1.6                     ;# M9 straps
set mesh_width_m8 0.62                 ;# the stacks below take this width on M7 (limit 0.64 um) and six V4 cuts, 0.594 um, on M5
set mesh_pitch_m8 12.0                 ;# vertical straps
set mesh_pitch_m9 10.8                 ;# horizontal straps
set mesh_offset 2.0
set macro_strap_width 0.62             ;# as the core M8 straps, and over 1 um apart
set macro_strap_pitch 3.24             ;# one strap of each net per 3.24 um, 1 um apart, the M8 spacing of long straps
set macro_strap_offset 0.8
set sram_grid_halo 1.35                ;# above and below the SRAMs, five rows: the cut straps reach past the rows and end clear of their vias
set stack_cut_pitch {0.114 0.114}      ;# V6 to V8 need more spacing than the default via arrays
set m8_resistance 8.4e-3               ;# the platform gives M8 and M9 none
set m9_resistance 8.9e-3
set min_stack_cuts 4

# PLACEMENT
set signal_layers M2-M7
set clock_layers M5-M7
set placement_density 0.62
set scan_chains 16
set register_chain 15                  ;# scan_in[15] and scan_out[15] carry the reg_clk chain
set core_clock clk
set register_clock reg_clk
set synchronizer_pattern *sync_stage*

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_gate_cells {ICGx2_ASAP7_75t_SL}
set clock_max_skew 40                  ;# ps, within the 5% of the period that the port registers may spread
set clock_trunk_layers M6-M7
set sram_clock_pins {clk rclk wclk}
set sram_clock_buffer BUFx4_ASAP7_75t_SL
set sram_clock_buffer_offset 6.0           ;# um west of the SRAM clock pins, past the halo and the hold room
set insertion_limit 350                ;# ps at SS, to every flop and SRAM clock pin
set hold_margin 5                      ;# ps at FF, for the extraction to come
set route_hold_margin 10               ;# ps at FF after global routing, since sign-off's extraction read 1 ps worse
set setup_margin 10                    ;# ps at SS

# ROUTING
set bottom_signal_layer M2             ;# the router reaches the cells' M1 pins by V1 and draws no M1
set top_signal_layer M7
set routing_adjustment 0.25            ;# capacity held back on every signal layer at global route
set route_slack_limit 30               ;# ps of setup miss at global route beyond which detailed routing is not started
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO
set eco_hold_margin 5                  ;# ps at FF on the route stage's extraction, below which a repair round runs

# GDS
set cell_gds [list \
    $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set gds_allow_empty {fakeram7_.*|fakeregfile_.*}

# TIMING
set worst_slack_margin 0.05            ;# placed setup may miss by this share of the period
set path_count 20

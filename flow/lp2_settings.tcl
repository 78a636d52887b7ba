source [file join [file dirname [info script]] settings.tcl]

# LOW-POWER LAYOUT
# Read after the flow's own settings. Only what differs from release 1.1 stands here.

# LIBRARIES
# RVT joins LVT and SLVT. The clock network keeps its SLVT cells.
lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach library {SIMPLE_RVT_SS_nldm_211120.lib.gz AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz
                 SEQ_RVT_SS_nldm_220123.lib} {
    lappend cell_libraries $library_dir/asap7sc7p5t_$library
}
set fast_cell_libraries [string map {_SS_ _FF_} $cell_libraries]
set dont_use_cells [lsearch -all -inline -not -exact $dont_use_cells *_ASAP7_75t_R]
# The FF views of the RVT XOR and XNOR cells lack arcs that their SS views have, so the hold
# repair would not see paths through them.
lappend dont_use_cells XOR2x*_ASAP7_75t_R XNOR2x*_ASAP7_75t_R
# Clock gates stay SLVT, as the rest of the clock network, when repair sizes them.
lappend dont_use_cells ICG*_ASAP7_75t_L ICG*_ASAP7_75t_R
lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds

# SYNTHESIS
set slvt_leak_price 0.3                ;# with RVT in, RVT counts least, LVT next and SLVT most

# PLACEMENT
# Every output is driven from its flop's QN through this inverter and this buffer, both fixed from
# placement on. The scan outputs had no inverter, so each chain gains one inverting stage.
set output_path_cells {INVx2_ASAP7_75t_L BUFx3_ASAP7_75t_SL}   ;# inverter, output buffer
set output_path_flipped scan_out*

# ROUTING
lappend filler_cells FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R

# LEAKAGE RECOVERY
set recover_margin 25                  ;# ps of setup at SS that a swap must leave, 2% of the period
set recover_sram_margin 60             ;# ps on paths to or from an SRAM pin, whose views are typical only
set recover_thresholds {200 120 80 50 30 15 0}   ;# ps above the margin, one round each

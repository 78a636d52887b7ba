# RELEASE 1.1 ECO
# Settings of the outlier count ECO, read after the flow's own settings.

# Logic
set patch_or_cell OR2x2_ASAP7_75t_L

# Placement
set leaf_added_flops 4              ;# new flops a clock leaf may take
set spread_rounds 30                ;# averaging rounds that place the cone gates

# Scan
set chain_added_flops 4             ;# new flops a chain may take
set scan_buffer_distance 40         ;# um of a chain link beyond which both ends are buffered
set scan_buffer_cell BUFx4_ASAP7_75t_L

# Routing
set access_margin 0.054             ;# um around a new cell within which old wires are rerouted

# Repair
set outliers_setup_margin 60         ;# ps at SS that the repair aims for on the new paths, since the counter carry is a ripple
set outliers_hold_margin 8          ;# ps of hold below which an end of a new path gets a buffer
set hold_buffer_cell BUFx2_ASAP7_75t_L

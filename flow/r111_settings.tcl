source [file join [file dirname [info script]] lp2_settings.tcl]

# ROUTE
# Functional mode holds scan_en and test_mode by case analysis, and timing computes no slew on a
# constant net, so repair left their nets as they were: the sign-off read 0.330 ns (limit 0.32 ns)
# at SE pins. Buffering them with case analysis in force (repair_design -case_ports) gave one
# BUFx2 driving 17 SE pins over 100 um, at 0.41 ns. Repair now runs with both ports free.
set repair_design_free_ports {scan_en 0 test_mode 0}

# LEAKAGE RECOVERY
# Cells that no timed path passes keep their Vt, so that no swap slows the scan_en and test_mode
# nets, whose slew the flow's timing does not see under case analysis.
set recover_keep_untimed 1

source [file join [file dirname [info script]] feed_grid.tcl]

# CLOCK TREE
# With the whole buffer list the tree builder put BUFx16f at 58 leaf nets of about 22 sinks each,
# where the layout before had 16, and the clock took 0.29 mW more at the workload: 34.15 mW against
# the goal of 34.0. The leaves are now built of BUFx4 to BUFx12f, and the root buffer stays BUFx16f:
# 33.93 mW, with 348.4 ps of insertion delay at the tree stage and 333.4 ps once routed.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

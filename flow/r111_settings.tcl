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

source [file join [file dirname [info script]] lp2_settings.tcl]

# ROUTE
# Functional mode holds scan_en and test_mode by case analysis, so repair would leave their nets
# alone, and the sign-off read 0.330 ns (limit 0.32 ns) at SE pins in its slew check. Repair buffers
# them too.
set repair_design_options {-case_ports}

source [file join [file dirname [info script]] grade_1g_spares_settings.tcl]
source [file join [file dirname [info script]] feed_grid.tcl]

source [file join [file dirname [info script]] grade_1g_spares_settings.tcl]

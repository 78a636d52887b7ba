source [file join [file dirname [info script]] settings.tcl]

# 1 GHZ GRADE
# Read after the flow's own settings. Only what differs from release 1.0 stands here.

# POWER
# At 1 GHz a histogram SRAM draws 2.5 mW. Each is crossed by only one M9 strap of one supply,
# VSS for lane 0 and VDD for lane 1, which put the first layout at 1.91% of static drop against 2%.
set sram_feed_masters [list $histogram_master]
set m8_long_spacing 1.0                ;# um between M8 shapes with an edge of 1 um or more

source [file join [file dirname [info script]] settings.tcl]

# 1 GHZ GRADE
# Read after the flow's own settings. Only what differs from release 1.0 stands here.

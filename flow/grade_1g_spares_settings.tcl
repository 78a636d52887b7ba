source [file join [file dirname [info script]] grade_1g_settings.tcl]

# 1 GHZ GRADE, REVISION B
# Read after the grade's settings. Only what differs from the grade stands here, by stage.

# SPARES
# A group of the smallest LVT cells that the cell rules allow, with its count of each. Every
# group has one low tie for the inputs and one high tie kept for a fix.
set spare_group {
    SDFHx1 2
    NAND2x1 4
    NOR2x1 4
    INVx1 2
    BUFx2 2
    AOI22x1 2
    OAI22x1 2
    XOR2x2 2
    TIELOx1 1
    TIEHIx1 1
}
set spare_suffix _ASAP7_75t_L
set spare_columns 12                   ;# grid over the core, 17.09 um apart east to west
set spare_rows 8                       ;# and 16.03 um apart south to north
set spare_reach 20                     ;# um (Manhattan) from any placed logic cell to a spare of every kind
set spare_fold_rows 3                ;# rows a group moved off a kept-out grid point may fold into, to fit a channel

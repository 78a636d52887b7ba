# POWER
# Read after a part's own settings. The chip ties its bump columns to the M9 straps every 25 um,
# the supplies alternating, so each histogram SRAM's current runs along M9 to the columns beside it.
# The straps are as wide as the rule manual allows (M9.W.5, 2 um) and 1 um apart (M9.S.8), giving each
# supply 2.25 times the M9 metal. Nothing below M8 changes, so the signal layers lose no track.
set mesh_width 2.0
set mesh_pitch_m9 6.0

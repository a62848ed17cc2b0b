# Channel layout settings, 1.333 GHz grade

source [file join [file dirname [info script]] config.tcl]

# Libraries
# Repair may use SLVT cells in this grade. The share is reported after each stage
# and held to the specification's 35% by the target check.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}

# Floorplan
# Keep the 1.2 GHz grade's outline (318 rows), so that the pins, the macro places
# and the top's floorplan stay as they are.
set core_height 85.86

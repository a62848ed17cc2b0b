# Layout settings, release 1.4

source [file join [file dirname [info script]] grade_1333.tcl]

# Timing-driven placement
# Its repairs stay in the netlist: 2,865 cells and 231 um2 of the top's 5,005
# in the third layout of this release, where setup closed 88 ps ahead. The
# repairs after placement and after the tree buffer what slew, capacitance
# and timing need.
set place_keep_resize 0

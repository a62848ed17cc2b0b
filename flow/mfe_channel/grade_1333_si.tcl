# Layout settings, release 1.5

source [file join [file dirname [info script]] grade_1333_lp.tcl]

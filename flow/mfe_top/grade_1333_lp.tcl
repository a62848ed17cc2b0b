# Layout settings, release 1.4

source [file join [file dirname [info script]] grade_1333.tcl]

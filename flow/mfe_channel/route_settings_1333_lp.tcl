# Settings from the clock tree on, release 1.4

source [file join [file dirname [info script]] route_settings_1333.tcl]

# Top settings from the clock tree on, 1.333 GHz grade

source [file join [file dirname [info script]] route_settings.tcl]

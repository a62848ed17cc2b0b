# Abstract and timing views

set corner $::env(FLOW_CORNER)
source [file join [file dirname [info script]] setup.tcl]
load_stage 6_place
set views $results/views
file mkdir $views

# Write the abstract once
if {$corner eq $timing_corner} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "saved $views/$design.lef"
}

# Read the constraints without port drivers
# A driving cell on the clock port would count into every arc of the view.
set ::no_port_drivers 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# Write the timing view of this corner
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "saved $views/${design}_$corner.lib"

# Hand-off views of a routed block

source [file join [file dirname [info script]] route_setup.tcl]
set corner [lindex $corners 0]
set handoff $::env(FLOW_HANDOFF)
file mkdir $handoff
load_stage 9_final

# Write the abstract once
if {$corner eq $timing_corner} {
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
  puts "saved $handoff/$design.lef"
}

# Read the constraints without port drivers
# A driving cell on the clock port would count into every arc of the view.
set ::no_port_drivers 1
read_timing
read_spef $results/9_final.spef

# Write the timing view of this corner
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib
puts "saved $handoff/${design}_$corner.lib"

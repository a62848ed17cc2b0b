# Router hooks

# Load the extraction rules
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# Repair hold at the ends that miss the margin, and pad no others
proc repair_missed_hold {margin buffer_percent} {
  repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent -hold_missed_only
}

# Repair setup and hold on extracted wires and route the changed nets
proc repair_extracted_timing {setup_margin hold_margin route_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -route_args $route_args \
    -hold_args {-hold_missed_only}
}

# Turn the crosstalk cures of block inputs and wires over blocks on or off
proc set_noise_cures {on} {
  set_signoff_parts -noise_cures $on
  puts "noise cures: $on"
}

# Time at the sign-off aim without its fitted terms, with the crosstalk terms on or off
# The aim is kept in the database and steers later repairs, so a session that calls this
# must write no database, DEF or netlist.
proc coupling_aim {crosstalk} {
  if {[get_signoff_aim] eq ""} {
    set_signoff_aim
  }
  set_signoff_parts -fitted_terms 0 -crosstalk_terms $crosstalk
  puts "coupling aim: [get_signoff_aim] parts [get_signoff_parts]"
}

# Time repairs with the sign-off aim's crosstalk terms
# Its fitted terms and its layout parts stay off, so that repairs answer the
# coupling that the crosstalk measure reads and nothing else; ports keep their
# buffers and the trees their builder's shape.
proc crosstalk_repairs {} {
  if {[get_signoff_aim] eq ""} {
    set_signoff_aim
  }
  set_signoff_parts -layout 0 -timecheck_fences 0 -fitted_terms 0 -crosstalk_terms 1
  puts "crosstalk repairs: [get_signoff_aim] parts [get_signoff_parts]"
}

# End an aim that a stage kept in its database
proc plain_timing {} {
  if {[get_signoff_aim] ne ""} {
    set_signoff_aim -off
    set_signoff_parts -reset
    puts "aim ended for plain timing"
  }
}

# Keep nets to a range of routing layers
proc keep_net_layers {nets layers} {
  set_net_routing -layers $layers [get_nets [lmap net $nets { string map {[ \\[ ] \\]} $net }]]
}

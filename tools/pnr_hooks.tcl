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

# Router hooks

# Load the extraction rules
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# Repair setup and hold on extracted wires and route the changed nets
proc repair_extracted_timing {setup_margin hold_margin route_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -route_args $route_args
}

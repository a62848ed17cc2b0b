# Global and detailed routing

set stage_repairs 1
source [file join [file dirname [info script]] route_setup.tcl]
load_stage 7_cts
read_timing {func shift}
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file join [file dirname [info script]] protect_nets.tcl]

# Route globally
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_clocks_slack route_global_before_repair

# Repair on global routes
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
hold_turn_loops_apart
repair_hold
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# Report timing on global routes
estimate_parasitics -global_routing
report_clocks_tree route_global
report_clocks_slack route_global
save_stage 8_global_route

# Check and repair antennas
set antenna_count [check_antennas -report_file $reports/antenna_global.rpt]
puts "antenna violations on global routes: $antenna_count"
if {$antenna_count > 0} {
  repair_antennas -ratio_margin $antenna_margin
  detailed_placement
  check_placement
}

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $route_top_layer -verbose 1

# Repair timing on extracted parasitics
# Hold at the fast corner moves by up to 20 ps from the global routes to the
# extracted wires, most on port paths, so it is mended once more here.
use_extraction_rules $platform/rcx_patterns.rules
# A level may set extracted_hold_margin above hold_margin where sign-off's
# extraction reads hold a few picoseconds worse than the router's own, and
# extracted_setup_margin above 0 where it reads setup so.
if {![info exists extracted_hold_margin]} {
  set extracted_hold_margin $hold_margin
}
if {![info exists extracted_setup_margin]} {
  set extracted_setup_margin 0
}
unset_dont_use $hold_cells
repair_extracted_timing $extracted_setup_margin $extracted_hold_margin \
  [list -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $route_top_layer]
set_dont_use $dont_use_cells
report_clocks_slack route_extracted

# Count what the router and the antenna rules still find
set drc_count [router_violations]
puts "drc violations after detailed routing: $drc_count"
set antenna_count [check_antennas -report_file $reports/antenna_routed.rpt]
puts "antenna violations after detailed routing: $antenna_count"
save_stage 8_route

# Repair and detailed placement

source [file join [file dirname [info script]] setup.tcl]
load_stage 5_scan_stitch
read_constraints

# Repair slew, load and fanout
# The constraints hold scan_en at 0, and a net under case analysis keeps all
# its loads. Free it for the repair, so that it gets a buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Legalize
detailed_placement
improve_placement
check_placement

# Report placed timing
set reports $results/reports
file mkdir $reports
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout input_pin net} -format full_clock_expanded > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout input_pin net} -format full_clock_expanded > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt

# Sum slack and report the worst paths by clock
foreach clock [all_clocks] {
  set name [get_name $clock]
  set total 0.0
  set ends 0
  foreach path [find_timing_paths -path_group $name -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr ends
  }
  # Read each slack at once, because the next search frees the paths.
  set path [lindex [find_timing_paths -path_group $name -path_delay min -group_path_count 1] 0]
  set hold [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
  set path [lindex [find_timing_paths -path_group $name -path_delay max -group_path_count 1] 0]
  set setup [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
  puts "clock $name: setup WNS $setup ps, TNS [format %.1f $total] ps over $ends ends, hold WNS $hold ps"
  report_checks -path_group $name -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/place_$name.rpt
}
save_stage 6_place

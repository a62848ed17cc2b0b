# Fill and final database

source [file join [file dirname [info script]] route_setup.tcl]
load_stage 8_route
read_timing

# Fill the rows
filler_placement $filler_cells
global_connect
check_placement

# Check the routed design
set drc_count [router_violations]
puts "final drc violations: $drc_count"
set antenna_count [check_antennas -report_file $reports/antenna_final.rpt]
puts "final antenna violations: $antenna_count"
set wiring_faults [check_wiring]
puts "final wiring faults: $wiring_faults"

# Write the final database before extraction, which drops the router's patches
save_stage 9_final
write_verilog $results/9_final.v
write_verilog -include_pwr_gnd $results/9_final_pg.v

# Extract and write parasitics
use_extraction_rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/9_final.spef
puts "final parasitics in $results/9_final.spef"

# Hold repair in both modes

set stage_repairs 1
source [file join [file dirname [info script]] route_setup.tcl]
load_stage 7_cts_func
read_timing {func shift}

# Repair hold of the scan paths
# The functional constraints cannot see shift timing, where every clock mux
# passes the fold root, so both modes are timed together here.
estimate_parasitics -placement
report_clocks_slack cts_shift_before_repair
hold_turn_loops_apart
repair_hold
detailed_placement
check_placement

# Report shift timing after the repair
estimate_parasitics -placement
report_clocks_slack cts_shift
save_stage 7_cts

# Global placement

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_scan_swap
read_constraints

# Place for timing at the slow corner
global_placement -timing_driven -density $place_density

# Report placed timing
estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage 4_global_place

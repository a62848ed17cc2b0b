# Routed timing of one mode and corner

source [file join [file dirname [info script]] route_setup.tcl]
set mode $::env(FLOW_MODE)
load_stage 9_final
read_timing $mode
read_spef $results/9_final.spef
set tag final_${mode}_[lindex $corners 0]

# Report the worst paths, limits and the tree
report_clocks_slack $tag
report_clocks_tree $tag
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Check limits with the scan controls free
# Sign-off checks slew on nets that case analysis holds constant, such as
# the scan enable tree.
unset_case_analysis [get_ports {scan_en scan_mode}]
report_check_types -max_slew -max_capacitance -violators > $reports/${tag}_free_limits.rpt
puts "$tag limits with scan controls free: [llength [split [string trim [exec cat $reports/${tag}_free_limits.rpt]] "\n"]] report lines"

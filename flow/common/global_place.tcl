# Global placement

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_scan_swap
read_constraints

# Place for timing at the slow corner
# A level may set place_keep_resize to bound the repairs that timing-driven
# placement keeps (0 keeps none), leaving them to the repairs after placement.
set place_options {}
if {[info exists place_keep_resize]} {
  lappend place_options -keep_resize_below_overflow $place_keep_resize
}
global_placement -timing_driven -density $place_density {*}$place_options

# Report placed timing
estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage 4_global_place

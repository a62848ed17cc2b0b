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

# Report the turn loop of each bank
# The loop starts and ends at one macro's clock pin: read data through the
# merge back to the same macro's write data.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_mode]
file delete -force $reports/${tag}_turn_loop.rpt
foreach macro [get_cells -quiet -filter "ref_name == fakeram_256x64" *] {
  set name [get_full_name $macro]
  set paths [find_timing_paths -through [get_pins $name/rd_out*] -to [get_pins $name/wd_in*] -path_delay max]
  if {![llength $paths]} {
    error "no timed path from $name read data to its write data"
  }
  set path [lindex $paths 0]
  set buffered 0
  foreach pin [get_pins $name/wd_in*] {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      if {[regexp {^(BUF|HB)} [get_property [get_cells -of_objects $driver] ref_name]]} {
        incr buffered
      }
    }
  }
  puts [format "%s turn loop %s slack %.1f ps, arrival %.1f ps, %d of %d write-data pins behind buffers" $tag $name \
    [get_property $path slack] [get_property $path arrival] $buffered [llength [get_pins $name/wd_in*]]]
  report_checks -through [get_pins $name/rd_out*] -to [get_pins $name/wd_in*] -path_delay max \
    -format full_clock_expanded >> $reports/${tag}_turn_loop.rpt
}

# Top scan shift timing

# Scan clock
create_clock -name clk_scan -period 10000 [get_ports clk_fold]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# Propagate after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan on
# Hold scan_mode high so that every clock mux passes the fold root, which carries clk_scan.
set_case_analysis 1 [get_ports scan_mode]
# Hold scan_en high so that flops shift and the SRAM enables stay low.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Widen the schedule store macro's derate to 10% because its Liberty is a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Drivers and loads
# Leave drivers out (no_port_drivers 1) when writing this block's timing views, since a driver on
# clk_fold would be counted into every arc of the view.
if {![info exists ::no_port_drivers] || !$::no_port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set scan_reference [at_mean_arrival clk_scan]

# Every port on the scan clock
set data_inputs [get_ports -filter "direction == input" {fab_* rst_n align scan_in*}]
set_input_delay {*}$scan_reference -max 3000 $data_inputs
set_input_delay {*}$scan_reference -min 0 $data_inputs
set data_outputs [all_outputs]
set_output_delay {*}$scan_reference -max 3000 $data_outputs
set_output_delay {*}$scan_reference -min 0 $data_outputs

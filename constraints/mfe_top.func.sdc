# Top functional timing

# Speed grade
# The 1.333 GHz grade's layout and sign-off set MFE_GRADE to 1333; without it the
# constraints are those of the 1.2 GHz grade.
set grade 1200
if {[info exists ::env(MFE_GRADE)]} {
  set grade $::env(MFE_GRADE)
}
set grade_values [dict get {
  1200 {fold_period 833.3 fold_setup 25 half_setup 50 step_setup 100 scan_in 330 scan_out 250}
  1333 {fold_period 750.0 fold_setup 22.5 half_setup 45 step_setup 90 scan_in 330 scan_out 250}
} $grade]

# Fold clock
create_clock -name clk_fold -period [dict get $grade_values fold_period] [get_ports clk_fold]
set_clock_uncertainty -setup [dict get $grade_values fold_setup] [get_clocks clk_fold]
set_clock_uncertainty -hold 8 [get_clocks clk_fold]

# Half clock
# Define clk_half on the output pin of the divider's clock mux cell, the first leaf pin that carries it.
set half_mux [get_cells -hierarchical *u_clock_divider*u_half_mux*u_cell]
set half_mux_out [get_pins -of_objects $half_mux -filter "direction == output"]
create_generated_clock -name clk_half -source [get_ports clk_fold] -divide_by 2 $half_mux_out
set_clock_uncertainty -setup [dict get $grade_values half_setup] [get_clocks clk_half]
set_clock_uncertainty -hold 8 [get_clocks clk_half]

# Step clock
# Define clk_step on the output pin of its own clock mux cell, as clk_half.
set step_mux [get_cells -hierarchical *u_clock_divider*u_step_mux*u_cell]
set step_mux_out [get_pins -of_objects $step_mux -filter "direction == output"]
create_generated_clock -name clk_step -source [get_ports clk_fold] -divide_by 4 $step_mux_out
set_clock_uncertainty -setup [dict get $grade_values step_setup] [get_clocks clk_step]
set_clock_uncertainty -hold 8 [get_clocks clk_step]

# Propagate after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan off
# Hold scan_mode low so that the clock muxes pass the divided clocks, not the fold root.
set_case_analysis 0 [get_ports scan_mode]
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
  # Hold scan_en low so that flops load functional data and the SRAM enables are free.
  set_case_analysis 0 [get_ports scan_en]
}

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
set fold_reference [at_mean_arrival clk_fold]
set half_reference [at_mean_arrival clk_half]

# Request and response links
set fabric_inputs [get_ports -filter "direction == input" fab_*]
set_input_delay {*}$half_reference -max 750 $fabric_inputs
set_input_delay {*}$half_reference -min 0 $fabric_inputs
set fabric_outputs [get_ports -filter "direction == output" fab_*]
set_output_delay {*}$half_reference -max 750 $fabric_outputs
set_output_delay {*}$half_reference -min 0 $fabric_outputs

# Reset and align
set control_inputs [get_ports {rst_n align}]
set_input_delay {*}$fold_reference -max 330 $control_inputs
set_input_delay {*}$fold_reference -min 0 $control_inputs

# Scan ports
# Most scan outputs come straight from a channel's pin, so they keep 250 ps outside and leave
# the rest of the cycle to the channel and the route across the top.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$fold_reference -max [dict get $grade_values scan_in] $scan_inputs
set_input_delay {*}$fold_reference -min 0 $scan_inputs
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$fold_reference -max [dict get $grade_values scan_out] $scan_outputs
set_output_delay {*}$fold_reference -min 0 $scan_outputs

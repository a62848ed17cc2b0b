# Channel timing with exceptions between functional clocks

create_clock -name clk_fold -period 833.3 [get_ports clk_fold]
set half_mux [get_cells -hierarchical *u_clock_divider*u_half_mux*u_cell]
create_generated_clock -name clk_half -source [get_ports clk_fold] -divide_by 2 \
  [get_pins -of_objects $half_mux -filter "direction == output"]
set_case_analysis 0 [get_ports scan_mode]

# Exceptions that the check must reject
set_false_path -from [get_clocks clk_fold] -to [get_clocks clk_half]
set_multicycle_path 2 -setup -to [get_pins {u_clock_divider.half_q$_DFF_P_/D}]
set_max_delay 400 -from [get_cells {u_clock_divider.phase[0]$_DFF_P_}] -to [get_clocks clk_half]
set_clock_groups -asynchronous -group [get_clocks clk_half]

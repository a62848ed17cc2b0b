# Channel constraints naming a missing port

set_units -time ps -capacitance fF
create_clock -name clk_fold -period 833.3 [get_ports {clk_fold}]
set_propagated_clock [get_clocks {clk_fold}]
set_case_analysis 0 [get_ports {scan_mode}]
set_case_analysis 0 [get_ports {scan_en}]
set_input_delay 420 -clock [get_clocks {clk_fold}] [get_ports {rst_n align}]
# The channel has step_valid, and no step_spare.
set_input_delay 350 -clock [get_clocks {clk_fold}] [get_ports {step_spare}]
set_load 4 [all_outputs]

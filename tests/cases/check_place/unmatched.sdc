# Channel constraints with a delay on a port that does not exist

source constraints/mfe_channel.func.sdc
set_input_delay 100 -clock clk_fold [get_ports step_enable]

# Top settings from the clock tree on

# Clock tree
# The top's route to the channel pins may take 200 ps of the 600 ps of
# insertion on clk_fold (700 ps on the divided clocks), and skew is held to
# 100 ps within a clock and across a crossing. The tree aims at 30 ps,
# because routing about doubles the skew here.
set sram_master_pattern fakeram*
set sram_clock_pin clk
set clock_root_buffer BUFx12f_ASAP7_75t_L
set port_buffer BUFx2_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set clock_cluster_size 24
set clock_cluster_diameter 20

# Clock balance
# The divider flops take their own tap off the port. The fold tree here is
# already late, because it waits for the channels' own insertion, so the
# divided clocks get buffers behind their muxes until they reach their
# registers about clock_balance after clk_fold. That also brings clk_step
# nearer to the channels' clk_half, which captures the step bundle.
set clock_port clk_fold
set divider_flops {u_clock_divider.half_q* u_clock_divider.step_q*}
set divider_flop_master SDFHx4_ASAP7_75t_SL
set clock_muxes {u_clock_divider.u_half_mux.u_cell u_clock_divider.u_step_mux.u_cell}
set divided_clocks {clk_half clk_step}
set clock_balance 25
set clock_balance_step 24
set divider_scan_buffer BUFx2_ASAP7_75t_R
set divider_scan_buffers 18
set chain_buffer BUFx4_ASAP7_75t_L
set chain_limit 16

# Repair
set setup_margin 10
set hold_margin 10
set slew_margin 15
set cap_margin 10
set hold_buffer_percent 60

# Routing
set route_top_layer M7
set antenna_margin 10

# Fill
set filler_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}

# Request inputs in shift
# In shift every divider mux passes the fold root, so the request capture
# registers on the clk_half tree clock about 50 ps after the ports' mean
# reference, and their hold from the ports was 11 ps short at sign-off.
# Two buffers in front of each request input add the delay, and the 750 ps
# input budget on clk_half leaves room for it. The scan inputs of the top's
# own chains start on such registers too, and were 1.6 ps short.
set input_delay_ports {fab_req_* scan_in*}
set input_delay_buffer BUFx2_ASAP7_75t_R
set input_delay_stages 2

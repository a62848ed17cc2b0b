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

# Channel clock pins
# The channel's timing view gives 275 ps at the slow corner, the arrival of
# its clk_half registers, as its clock tree path, while its clk_fold
# registers, four in five, sit at 203 ps. Two buffers ahead of each channel's
# pin bring those registers to the top's own.
set block_clock_pins {u_channel_*/clk_fold}
set block_clock_buffers 2

# Delayed clock gates
set delayed_clock_gates {u_fabric_port.g_entry*.g_channel*.u_result_gate.u_cell}
set delayed_clock_gate_buffers 1

# SRAM clock pins
# Each macro is clocked this far ahead of its registers, which pays most of
# its 50 ps hold. The setup of its address inputs bounds the advance.
set sram_clock_advance 25
set sram_advance_step 24

# Clock balance
# The divider flops take their own tap off the port. The fold tree here is
# already late, because it waits for the channels' own insertion, so the
# divided clocks get buffers behind their muxes until they reach their
# registers with clk_fold. In shift the divided trees stay where they are.
set clock_port clk_fold
set divider_flops {u_clock_divider.half_q* u_clock_divider.step_q*}
set divider_flop_master SDFHx4_ASAP7_75t_SL
set clock_muxes {u_clock_divider.u_half_mux.u_cell u_clock_divider.u_step_mux.u_cell}
set divided_clocks {clk_half clk_step}
set clock_balance 0
set clock_balance_step 24
set scan_balance 0
set scan_match_buffer BUFx2_ASAP7_75t_R
set scan_match_step 24
set divider_scan_buffer BUFx2_ASAP7_75t_R
set divider_scan_buffers 18
set chain_buffer BUFx4_ASAP7_75t_L
set chain_limit 16

# Repair
set setup_margin 10
# Sign-off's hold slack on the routed top of run T2 lay within 3.1 ps of
# the flow's own on 99% of the endpoints under 30 ps.
set hold_margin 4
set slew_margin 15
set cap_margin 10
set hold_buffer_percent 20
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
set route_top_layer M7
set antenna_margin 10

# Fill
set filler_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}

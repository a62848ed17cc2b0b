# Channel settings from the clock tree on

# Clock tree
# The channel's share of the insertion is 400 ps on clk_fold and 500 ps on
# clk_half, and 100 ps of skew at most within a clock and across a crossing.
# The tree aims at 60 ps to keep room for routing.
set sram_master_pattern fakeram*
set sram_clock_pin clk
set clock_root_buffer BUFx12f_ASAP7_75t_L
set port_buffer BUFx2_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 60
set clock_cluster_size 24
set clock_cluster_diameter 20

# Hardened blocks
set block_clock_pins {}
set block_clock_buffers 0

# Delayed clock gates
set delayed_clock_gates {}
set delayed_clock_gate_buffers 0

# SRAM clock pins
# Each macro is clocked this far ahead of its registers, which pays most of
# its 50 ps hold. The setup of its address inputs bounds the advance.
set sram_clock_advance 30
set sram_advance_step 24

# Clock balance
# The divider flops take their own tap off the port, and the rest of the
# fold tree waits behind a chain of buffers until the divided clocks reach
# their registers at most clock_balance later than clk_fold. A divided clock
# a little behind clk_fold spares hold buffers on the step inputs, whose
# budget counts from clk_half while clk_fold captures them. Shift keeps the
# same lag, so that the ports keep their hold there too.
set clock_port clk_fold
set divider_flops {u_clock_divider.half_q*}
set divider_flop_master SDFHx4_ASAP7_75t_SL
set clock_muxes {u_clock_divider.u_half_mux.u_cell}
set divided_clocks {clk_half}
set clock_balance 45
set clock_balance_step 24
set scan_balance 45
set scan_match_buffer BUFx2_ASAP7_75t_R
set scan_match_step 24
set divider_scan_buffer BUFx2_ASAP7_75t_R
set divider_scan_buffers 8
set chain_buffer BUFx4_ASAP7_75t_L
set chain_limit 16

# Repair
set setup_margin 10
# Sign-off's hold slack on the routed channel read up to 5.2 ps under the
# flow's own on 95% of the ports in shift (9.1 ps at most), and 4.3 ps on
# register paths. A 4 ps margin left two ports 0.4 ps short.
set hold_margin 6
set slew_margin 15
set cap_margin 10
set hold_buffer_percent 20
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
set route_top_layer M6
set antenna_margin 10

# Fill
set filler_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}

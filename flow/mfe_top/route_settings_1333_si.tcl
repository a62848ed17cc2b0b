# Settings from the clock tree on, release 1.5

source [file join [file dirname [info script]] route_settings_1333_lp.tcl]

# Repairs against coupling
# The crosstalk measure of release 1.4 lowers setup at the slow corner by up
# to 392 ps and hold by up to 187 ps, so the repairs from the tree on time
# with the router's crosstalk terms.
set coupling_repairs 1
# The router's extraction reads the worst end up to 12 ps better than the
# measure on sign-off's parasitics, so setup is repaired there with 10 ps.
set extracted_setup_margin 10

# Quiet nets
# Resets, scan enables, align, the tick enables and the enables of the SRAMs
# and clock gates are routed at three times the spacing, which cuts their
# coupling to switching neighbours, and their combinational drivers are of
# size 3 at least, which holds short nets. Nets that span over 40 um keep to
# M4-M7, whose lower resistance holds long wires. Only the scan enables,
# which are not timed, are split by SLVT repeaters of size 8. On the clock-gate
# enables three repeaters cost 150 ps on one gating check, so at the top the
# timed trees take none, and strengthened drivers stay free for later repairs.
set quiet_ports {rst_n align scan_en scan_mode fab_req_ticks*}
set quiet_registers {u_reset_align.* rst_n_first* align_first* *first_ticks*}
set quiet_pins {fakeram*:ce_in fakeram*:we_in ICG*:ENA ICG*:SE mfe_channel:step_ticks*}
set quiet_net_spacing *3
set quiet_driver_size 3
set quiet_repeater {40 BUFx8_ASAP7_75t_SL {scan_en scan_mode} {} {}}
set quiet_long_net {40 M4-M7 3}

# Schedule store SRAMs
# Their write data are the top's worst setup ends with the crosstalk terms,
# behind hold buffers for the macros' 50 ps input hold. An ICGx2 gate drives
# the macro's 26 fF clock pin with a 200 ps edge and 113 ps of delay at the
# slow corner, which pushes the hold window late, so the gates take ICGx5,
# and the gated SRAMs hang on the tree level nearest 12 ps ahead of their
# registers rather than 25 ps.
set sram_clock_gate_master ICGx5_ASAP7_75t_R
set sram_clock_advance 12

# Clock nets
set clock_net_spacing *2

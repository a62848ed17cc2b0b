# Settings from the clock tree on, release 1.5

source [file join [file dirname [info script]] route_settings_1333_lp.tcl]

# Repairs against coupling
# The crosstalk measure of release 1.4 lowers setup at the slow corner by up
# to 227 ps and hold by up to 69 ps, so the repairs from the tree on time with
# the router's crosstalk terms.
set coupling_repairs 1
# The router's extraction reads the worst end up to 12 ps better than the
# measure on sign-off's parasitics, so setup is repaired there with 10 ps.
set extracted_setup_margin 10

# Quiet nets
# Resets, scan enables, align, the tick enables and the enables of the SRAMs
# and clock gates are routed at three times the spacing, which cuts their
# coupling to switching neighbours, and their combinational drivers are of
# size 3 at least, which holds short nets, and are kept from later resizing.
# Nets that span over 40 um keep to M4-M6, whose lower resistance holds long
# wires. Those of the scan enables, which are not timed, and of the ticks,
# whose paths have room, are split by SLVT repeaters of size 8.
set quiet_ports {rst_n align scan_en scan_mode step_ticks*}
set quiet_registers {u_reset_align.* rst_n_first* align_first* *bundle_ticks*}
set quiet_pins {fakeram*:ce_in fakeram*:we_in ICG*:ENA ICG*:SE}
set quiet_net_spacing *3
set quiet_driver_size 3
set quiet_driver_kept 1
set quiet_repeater {40 BUFx8_ASAP7_75t_SL {scan_en scan_mode step_ticks*} {*bundle_ticks*} {}}
set quiet_long_net {40 M4-M6 3}

# Clock nets
set clock_net_spacing *2

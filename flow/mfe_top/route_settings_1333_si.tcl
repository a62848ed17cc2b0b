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
# coupling to switching neighbours. Their wires also couple to the crossing
# layers above and below, which spacing does not answer, so a quiet net holds
# its peak by a strong driver and a short wire: combinational drivers are of
# size 6 at least, and nets that span over 30 um keep to M6-M7, whose
# resistance is the lowest, behind drivers of size 8. The trees from the
# ports and registers (scan enables, resets, align and ticks) are split by
# SLVT repeaters of size 8 wherever a net spans over 30 um, two rounds deep;
# their paths have room for a buffer's delay (runs SI11 and SI14). The
# clock-gate enables and SRAM enables take none: their trees end on gating
# checks, where chained repeaters cost up to 150 ps (runs SI3 and SI16).
set quiet_ports {rst_n align scan_en scan_mode fab_req_ticks*}
set quiet_registers {u_reset_align.* rst_n_first* align_first* *first_ticks*}
set quiet_pins {fakeram*:ce_in fakeram*:we_in ICG*:ENA ICG*:SE mfe_channel:step_ticks*}
set quiet_net_spacing *3
set quiet_driver_size 6
set quiet_repeater {30 BUFx8_ASAP7_75t_SL {scan_en scan_mode rst_n align fab_req_ticks*} {u_reset_align.* rst_n_first* align_first* *first_ticks*} {}}
set quiet_long_net {30 M6-M7 8}

# Schedule store SRAMs
# Their write data were the top's worst setup ends with the crosstalk terms.
# Hold repair pads them for the macros' 50 ps input hold at the fast corner,
# where the SRAM is clocked 40 ps after the clk_half registers that launch
# them, and it also made the single inverters behind those registers small
# again for their delay: an INVx1 then drove 25 to 100 um of wire, whose
# coupling slowed its edge by 60 to 85 ps, and the hold buffers behind it
# passed that on (run SI12). Drivers of the nets in the SRAMs' input cones,
# six levels back, that span over 25 um are of size 4 at least and kept from
# resizing (run SI17). An ICGx2 gate drove the macro's 26 fF clock pin with a
# 200 ps edge, so the gates take ICGx5, and the gated SRAMs hang on the tree
# level nearest 40 ps ahead of their registers, one level up from 12 ps:
# hold buffers cost two to three times their fast delay at the slow corner, so less
# hold to pad gives setup more than the earlier edge takes (run SI14: 4,050
# hold buffers against SI11's 4,610). At 75 ps setup lost again (run SI19).
set sram_cone_driver {fakeram7_64x256 6 25 4 1}
set sram_clock_gate_master ICGx5_ASAP7_75t_R
set sram_clock_advance 40

# Clock nets
set clock_net_spacing *2

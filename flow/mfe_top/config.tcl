# Top layout settings

set design mfe_top

# Libraries
set cell_vts {R L SL}
set timing_corner slow
set channel_views $::env(FLOW_CHANNEL_VIEWS)
set macro_lefs [list \
  $::env(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
  $channel_views/mfe_channel.lef]
set sram_lib $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
set macro_libs [dict create \
  slow [list $sram_lib $channel_views/mfe_channel_slow.lib] \
  typical [list $sram_lib $channel_views/mfe_channel_typical.lib] \
  fast [list $sram_lib $channel_views/mfe_channel_fast.lib]]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* *_SL}

# Floorplan
#
# The four channels stand in a row along the north edge with plain channels
# of about 5.4 um between them, and set the core width (0.072 + 4 x 102.276 +
# 3 x 5.436 = 425.48 um with the present channel, rounded up to whole sites). The strip below them holds the two
# schedule store macros (46.8 um tall), so it is 51.3 um (190 rows) tall.
# With the 3.24 um pin field below the core the die is about 3.0:1. The strip
# holds about 4,900 um2 of placed cells over 18,000 um2 of rows.
set site asap7sc7p5t
set row_height 0.27
set channel_lef [open $channel_views/mfe_channel.lef]
regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $channel_lef] -> channel_width channel_height
close $channel_lef
set strip_height 51.3
set core_space {3.24 1.08 1.08 1.08}

# Put every channel origin on a multiple of 0.144 um
# The channel's pins lie on its own M3 (0.036 um) and M5 (0.048 um) tracks,
# which meet the top's tracks only on the common multiple of both pitches.
set pin_grid 0.144
set channel_pitch [expr {ceil(($channel_width + 5.4) / $pin_grid - 1e-6) * $pin_grid}]
set channel_gap [expr {$channel_pitch - $channel_width}]
set channel_offset [expr {ceil([lindex $core_space 2] / $pin_grid - 1e-6) * $pin_grid - [lindex $core_space 2]}]
set core_width [expr {ceil(($channel_offset + 4 * $channel_width + 3 * $channel_gap) / 0.054 - 1e-6) * 0.054}]
set core_height [expr {$strip_height + $channel_height}]
set signal_layers M2-M7
set clock_layers M4-M7
set macro_halo 1.08
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14.0

# Channels flush with the north edge, schedule store macros on the south
# edge either side of the middle with their pins facing outwards
# The SRAM pins lie on the M4 tracks (0.012 + 0.048 k um) only where the
# macro origin is a multiple of 0.048 um, so the SRAMs stand 0.024 um above
# the core edge (core y 3.24 um).
set sram_width 33.25
set sram_gap 20.0
set core_middle [expr {$core_width / 2}]
set macro_places {}
for {set g 0} {$g < 4} {incr g} {
  set x [expr {$channel_offset + $g * $channel_pitch}]
  lappend macro_places "u_channel_$g" R0 $x $strip_height
}
lappend macro_places {*u_sram_0*u_macro} R0 [expr {$core_middle - $sram_gap / 2 - $sram_width}] 0.024
lappend macro_places {*u_sram_1*u_macro} MY [expr {$core_middle + $sram_gap / 2}] 0.024

# Pins on the south edge in the router's order
# Lanes 4g to 4g+3 stand under channel g, with the scan ports of that
# channel among them. Control, clock and the top's own scan ports take the
# middle, between the schedule store macros. Pins go on M5, which passes over
# those macros.
set pin_order_file $::env(FLOW_DIR)/mfe_top/pin_order.txt
set pin_layers {M5}
set core_x [lindex $core_space 2]
set die_middle [expr {$core_x + $core_middle}]
set pin_spans [dict create clock [list [expr {$die_middle - 0.5}] [expr {$die_middle + 0.5}]] \
  centre_west [list [expr {$die_middle - 9.5}] [expr {$die_middle - 0.5}]] \
  centre_east [list [expr {$die_middle + 0.5}] [expr {$die_middle + 9.5}]]]
for {set g 0} {$g < 4} {incr g} {
  set x1 [expr {$core_x + $channel_offset + $g * $channel_pitch + 1.0}]
  set x2 [expr {$x1 + $channel_width - 2.0}]
  if {$g == 1} {
    set x2 [expr {$die_middle - 10.0}]
  }
  if {$g == 2} {
    set x1 [expr {$die_middle + 10.0}]
  }
  dict set pin_spans channel_$g [list $x1 $x2]
}

# Power grid
# M7 straps run over the channels and meet their M6 supply pins. The vias
# between M6 and M7 take a cut pitch of 0.078 um to keep the V6 spacing.
# The M7 pitch of 5.4 um matches the channels' M6 straps: at 10.8 um the
# ground of a channel's middle dropped 1.5% against the top's 1%.
set pdn_pin_layers {M7}
set pdn_straps {
  M5 0.12 5.4 0.3
  M6 0.288 5.4 0.513
  M7 0.544 5.4 1.0
}
set pdn_connects {{M1 M2} {M2 M5} {M5 M6} {M6 M7 0.078}}
set pdn_macro_grids {
  fakeram7_64x256 {{M4 M5}}
  mfe_channel {{M6 M7 0.078}}
}

# Scan
# Chains 0 to 7 are the top's own. The channels' chains pass through ports
# 8 to 23, which the netlist already joins.
set scan_chains 8
set scan_buffer BUFx2_ASAP7_75t_R
set scan_row_height 2.16

# Placement
set place_density 0.55

# Picture
set picture_width 2400

# Channel layout settings

set design mfe_channel

# Libraries
set cell_vts {R L SL}
set timing_corner slow
set macro_lefs [list $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef]
set bank_lib $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
set macro_libs [dict create slow [list $bank_lib] typical [list $bank_lib] fast [list $bank_lib]]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* *_SL}

# Floorplan
#
# The core is sized for 56% utilization with standard cells and the four
# banks counted over the core area. The floorplan takes the cell area and the
# flop count from the netlist, so the height follows synthesis:
#   synthesized standard cells           1,735 um2 (12,706 cells, 1,974 flops)
#   scan swap, 0.073 um2 a flop            144 um2
#   taps, scan enable tree, repair, 6%     113 um2
#   placed standard cells                1,992 um2
#   banks, 4 x 16.72 x 42.0              2,809 um2
#   core at 56%                          8,573 um2
# The banks and two merge channels with 14 um of rows inside their 1 um halos
# set the width (4 x 16.72 + 2 x (14 + 2 x 1.0) = 98.9 um, rounded up to
# 1,854 sites or 100.116 um so that the cut rows stay over 14 um). The
# height follows from the area (8,573 / 100.116 = 85.6 um, rounded up to 318
# rows or 85.86 um), a core of 1.17:1.
set site asap7sc7p5t
set row_height 0.27
set core_utilization 56.0
set scan_flop_growth 0.0729
set placement_growth 0.06
set core_width 100.116
# The south margin keeps rows out of the pin field.
set core_space {3.24 1.08 1.08 1.08}
set signal_layers M2-M6
set clock_layers M4-M6
set macro_halo 1.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14.0

# Banks flush with the north edge in two mirrored pairs, so that each pair's
# pins face the merge channel between them. Banks 1 and 2 stand back to back.
# The floorplan reads these places once the core height is known.
set bank_width 16.72
set bank_height 42.0
set merge_width [expr {($core_width - 4 * $bank_width) / 2}]
set macro_places {
  *bank?0?*u_macro MY 0 [bank_y]
  *bank?1?*u_macro R0 [expr {$bank_width + $merge_width}] [bank_y]
  *bank?2?*u_macro MY [expr {2 * $bank_width + $merge_width}] [bank_y]
  *bank?3?*u_macro R0 [expr {$core_width - $bank_width}] [bank_y]
}

# Find the bank row under the north edge of the core
# The bank pins lie on the M4 tracks (0.012 + 0.048 k um) only where the
# macro origin is a multiple of 0.048 um, so the banks stand up to one track
# pitch below the edge. Off the tracks the router finds no way into them.
proc bank_y {} {
  global core_space core_height bank_height
  set core_y [lindex $core_space 0]
  return [expr {floor(($core_y + $core_height - $bank_height) / 0.048 + 1e-6) * 0.048 - $core_y}]
}

# Pins on the south edge, clock in the middle
set pin_order_file $::env(FLOW_DIR)/mfe_channel/pin_order.txt
set pin_layers {M3 M5}
set die_middle [expr {([lindex $core_space 2] + $core_width + [lindex $core_space 3]) / 2}]
set edge_start [expr {[lindex $core_space 2] + 1.0}]
set edge_end [expr {[lindex $core_space 2] + $core_width - 1.0}]
set lane_span [expr {($edge_end - $edge_start) * 0.34}]
set pin_spans [dict create \
  west [list $edge_start [expr {$edge_start + $lane_span}]] \
  centre_west [list [expr {$edge_start + $lane_span}] [expr {$die_middle - 0.5}]] \
  clock [list [expr {$die_middle - 0.5}] [expr {$die_middle + 0.5}]] \
  centre_east [list [expr {$die_middle + 0.5}] [expr {$edge_end - $lane_span}]] \
  east [list [expr {$edge_end - $lane_span}] $edge_end]]

# Power grid
# M5 straps run over the banks and meet their M4 supply pins. The M6 straps
# become the channel's supply pins, which the top reaches from M7.
set pdn_pin_layers {M6}
set pdn_straps {
  M5 0.12 5.4 0.3
  M6 0.288 5.4 0.513
}
set pdn_connects {{M1 M2} {M2 M5} {M5 M6}}
set pdn_macro_grids {fakeram_256x64 {{M4 M5}}}

# Scan
set scan_chains 4
set scan_buffer BUFx2_ASAP7_75t_R
set scan_row_height 2.16

# Placement
set place_density 0.62

# Picture
set picture_width 1600

# Top layout settings, 1.333 GHz grade

source [file join [file dirname [info script]] config.tcl]

# Libraries
# Repair may use SLVT cells in this grade. The share is reported after each stage
# and held to the specification's 35% by the target check.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}

# Spare cells
# The plan and its sizing are in the specification's floorplan section. Each
# group holds the gates below, tied low by its own tie cell. A group beside a
# control unit also holds one scan flop on each clock of that unit's registers.
set spare_gates {
  inv   INVx1_ASAP7_75t_R   3
  buf   BUFx2_ASAP7_75t_R   1
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R  2
  ao21  AO21x1_ASAP7_75t_R  1
  ao22  AO22x1_ASAP7_75t_R  1
  oa21  OA21x2_ASAP7_75t_R  1
  oa22  OA22x2_ASAP7_75t_R  1
  tiehi TIEHIx1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_flop SDFHx1_ASAP7_75t_R
set spare_clocks {clk_fold clk_half}
set spare_grid {8 8}
set spare_units {
  reset_align     u_reset_align.*    4
  fabric_port     u_fabric_port.*    16
  config_decoder  u_config_decoder.* 1
}
# The fabric port fills the strip, so its groups stand in two rows.
set spare_unit_rows {fabric_port 2}
set spare_loop_macros {}
set spare_keepout 2.0

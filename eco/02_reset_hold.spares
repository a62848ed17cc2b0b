# ECO 2 in spare cells
#
# The patch ORs logic_reset & (trigger | trigger_third) onto the next state of
# logic_reset. Outside the odd-phase enable that term only ORs the register into
# itself, so it goes onto the register's D net as it stands:
#   D = D_old | logic_reset & trigger | logic_reset & trigger_third
# trigger is the D input of trigger_third, and both registers give only QN.
# Each gate takes the nearest free spare of its kind to the stage's registers.

set eco_scope u_reset_align
set eco_net_prefix eco2

set eco_gates {
  {name logic_reset kind inv pins {A {register logic_reset QN}}}
  {name trigger_third kind inv pins {A {register trigger_third QN}}}
  {name hold_trigger kind ao21 pins {A1 {gate logic_reset} A2 {register trigger_third D} B {register logic_reset D}}}
  {name hold_next kind ao21 pins {A1 {gate logic_reset} A2 {gate trigger_third} B {gate hold_trigger}}}
}

set eco_reconnect {
  {register logic_reset pin D net {gate hold_next}}
}

# ECO 4 in spare cells
#
# The patch ORs the term logic_reset & ~rst_n_in onto the next state of
# logic_reset, and with it onto the next state of warn. Outside the odd-phase
# enable the term only ORs logic_reset into itself, so it goes onto the
# register's D net as it stands:
#   D(logic_reset) = D_old | logic_reset & ~rst_n_in
# warn must not take the term outside the enable, so it takes only the part
# that the enable lets through, which is where the new D of logic_reset rises
# above the old one. At odd edges warn's old D already contains the old D of
# logic_reset, so:
#   D(warn) = D_old(warn) | logic_reset & ~D_old(logic_reset) & ~rst_n_in
# rst_n_in is the D input of rst_n_second. In the channel it arrives late at its
# port, so the term takes it behind the port buffer, ahead of every hold buffer
# that repair put on that input (one in release 1.3, an HB3xp67 and a BUFx2 in
# release 1.5), through one inverter and the A2 input of an AO21 to each
# register. The inverter, the AO21 and the registers' own clock delay cover hold
# on that path within the port's budget, which assumes rst_n at the clock edge.

set eco_scope u_reset_align
set eco_net_prefix eco4
# Release 1.5 routes its reset nets at three times the spacing; release 1.3 has no such rule.
set eco_net_rule quiet_spacing

set eco_gates {
  {name sample_low kind inv pins {A {before_hold {register rst_n_second D}}}}
  {name warn_sample_low kind inv pins {A {before_hold {register rst_n_second D}}}}
  {name logic_reset kind inv pins {A {register logic_reset QN}}}
  {name logic_reset_next kind ao21 pins {A1 {gate logic_reset} A2 {gate sample_low} B {register logic_reset D}}}
  {name logic_reset_rise kind nor2 pins {A {register logic_reset QN} B {register logic_reset D}}}
  {name warn_next kind ao21 pins {A1 {gate logic_reset_rise} A2 {gate warn_sample_low} B {register warn D}}}
}

set eco_reconnect {
  {register logic_reset pin D net {gate logic_reset_next}}
  {register warn pin D net {gate warn_next}}
}

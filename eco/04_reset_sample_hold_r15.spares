# ECO 4 in spare cells, release 1.5.1
#
# Release 1.5.1 takes release 1.3.1's plan with one spare buffer between the
# rst_n net behind the port buffer and both inverters. Release 1.5's hold
# repair puts an HB3xp67 and a BUFx2 on that input; the plan's term goes ahead
# of both so that rst_n reaches warn and logic_reset no later than it reaches
# rst_n_second, and the channel's timing view asks no earlier rst_n of the top
# than release 1.5's did. Without the buffer that path keeps about 1 ps of hold
# at the fast corner, which the coupling that release 1.5's repairs allow for
# takes. The buffer adds about 10 ps at the fast corner and 30 ps at the slow.
# It is a pad: at the top, where rst_n_second's D carries no hold buffer, the
# plan leaves it out and takes six spares as in release 1.3.1.

source [file join [file dirname [info script]] 04_reset_sample_hold.spares]

set eco_gates [string map {{A {before_hold {register rst_n_second D}}} {A {gate rst_n_late}}} $eco_gates]
set eco_gates [linsert $eco_gates 0 {name rst_n_late kind buf pad 1 pins {A {before_hold {register rst_n_second D}}}}]

Flat timing across the levels
=============================

``make check-flat`` links the top with its four channel copies and their
parasitics and times both modes at both corners (run F1, on the layout of
commit 41aee3c). Every functional target holds:

==================================== ================ ================
Figure (func)                        slow             fast
==================================== ================ ================
setup WNS                            +38.7 ps         +296.3 ps
hold WNS                             +19.9 ps         +10.1 ps
clk_fold insertion, top              405.6-441.3 ps   228.4-250.8 ps
clk_fold insertion, channels         350.4-375.5 ps   199.3-218.6 ps
clk_half insertion, top              438.9-456.1 ps   242.1-256.4 ps
clk_half insertion, channels         416.4-426.8 ps   224.6-233.6 ps
clk_step insertion, top              428.4-449.0 ps   238.0-247.2 ps
skew clk_fold / clk_half / clk_step  90.9 / 39.7 /    51.5 / 31.8 /
                                     20.7 ps          9.2 ps
worst crossing skew                  91.4 ps          43.5 ps
==================================== ================ ================

The worst crossing is the top's clk_step dispatch registers to the channels'
clk_fold capture, inside the 100 ps of the specification. The insertion
limits of 600 ps (clk_fold) and 700 ps (divided clocks) leave over 150 ps.

In shift mode at the slow corner the skew of clk_scan reaches 111.4 ps
against 100 ps (67.7 ps at the fast corner). In shift every divider mux passes
the fold root, so the registers on the divided trees lose the divider flop's
clock-to-output delay that the functional tree was balanced with. Shift hold
still holds (+28.2 ps slow, +5.9 ps fast), and the miss stands in the pending
list. A tree balanced for both modes would need the divided trees' extra
delay ahead of the mux on its scan input as well.

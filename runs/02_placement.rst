Placement of both levels
========================

Floorplan, power grid, scan swap, global placement, scan stitching, repair
and detailed placement of both levels (``make place-channel``,
``make place-top``), at the slow corner with ideal clocks, 5% OCV and the
specification's uncertainty.

The channel core is 100.116 x 85.86 um at 55.8% (cells, taps and the four
banks over the core). The banks sit flush with the north edge in two mirrored
pairs around two 16.6 um merge channels. The top is 427.5 x 145.8 um
(2.93:1), with the channels in a row and 5.4 um plain channels.

=========== ========= ========= =========
Level       Clock     Setup WNS Hold WNS
=========== ========= ========= =========
channel     clk_fold  +3.1 ps   -8.8 ps
channel     clk_half  +135.6 ps +30.4 ps
top         clk_fold  +177.8 ps +31.9 ps
top         clk_half  +143.1 ps -4.3 ps
top         clk_step  +349.4 ps +50.5 ps
=========== ========= ========= =========

The channel's worst path runs from ``bundle_addr`` through the 8-bit
base + address add (a ripple of full adders, about 300 ps), the address select
and a long drive to bank 3's address pins (18 cells). Both hold misses are
port paths under ideal clocks and were left to the tree. Timing was within the
5% goal at both levels, so the flow went on to the clock tree.

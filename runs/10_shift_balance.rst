Shift balance and flat timing
=============================

Flat timing of both levels in shift (run F2, commit 5b7ed0d) missed its
targets: clk_scan skew 122.1 ps at the slow corner against 100 ps, and hold
-21.3 ps (slow) and -27.9 ps (fast). The flat check also left 13,030 of the
17,762 registers out of shift, because the timer passes no clock through a
clock gate whose test enable is held at 1. It now frees the scan enable in
shift, so that every register is clocked and the capture paths are timed too.

Causes
------

1. In shift each clock mux passes its scan input, which hung on a fold-tree
   net chosen with placement estimates. After routing the divided trees of
   the top started about 25 ps after their functional place, up to 472 ps at
   the slow corner against 445 ps in func.
2. The channels' registers ran about 60 ps ahead of the top's. The channel's
   timing view gives its latest register, a clk_half register at 275 ps, as
   its clock tree path, and the top's tree builder balanced the top's
   registers against that. The channel's clk_fold registers, four in five,
   sit at 203 ps. Flat, the mean clock arrival that sets the port budgets
   then fell well before the top's own registers, and the top's ports lost
   hold: -6.9 ps at ``align`` and -5.4 ps at ``fab_rsp_ready`` in the flat check F3 of run L3.

Fixes
-----

- Each mux's scan input takes the divider flops' tap through buffers
  matched to the flop's clock-to-output (3 or 4 BUFx2), so that in shift
  every divided tree starts when it does in func.
- Two buffers stand ahead of each channel's clock pin at the top.
- The request and scan inputs of the top lose the two buffers that commits
  1933f5e and 5b7ed0d had put in front of them.

Flat timing, before and after
-----------------------------

Run F2 is the flat check on the layout of commit 5b7ed0d; run F4 is the flat
check on run L4 (commit 8397802), with every register counted in shift.

=========================== ============== ==============
Figure                      F2             F4
=========================== ============== ==============
shift, clk_scan skew, slow  122.1 ps       47.0 ps
shift, hold WNS, slow       -21.3 ps       +14.5 ps
shift, hold WNS, fast       -27.9 ps       +2.5 ps
func, setup WNS, slow       +38.7 ps       +42.6 ps
func, hold WNS, fast        +10.9 ps       +1.1 ps
func, clk_fold skew, slow   90.9 ps        37.5 ps
func, clk_half skew, slow   39.7 ps        85.9 ps
worst crossing skew         96.0 ps        72.0 ps
=========================== ============== ==============

The clk_half skew grew because the channels' clk_half registers now sit
about 70 ps after the top's, as their own tree places them behind clk_fold
(specification, *Clock offsets*). It stays inside 100 ps.

Port hold of the top
--------------------

Worst hold slack at the sign-off's fast corner on paths from an input port,
before (run T2, with two buffers in front of each request and scan input)
and after (run L4, without them):

============ ============ ============
Mode         T2           L4
============ ============ ============
func         +20.9 ps     +13.4 ps
shift        +4.4 ps      +7.3 ps
============ ============ ============

In F4 the shift figures are +14.5 ps of hold and 47.0 ps of skew at the slow
corner, and +2.5 ps and 31.9 ps at the fast one, over all 17,762 registers.

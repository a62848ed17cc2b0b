make signoff from a clean checkout
==================================

``make signoff`` builds both levels from their RTL to GDS and their hand-off
views, runs the sign-off command at the channel and then at the top, and runs
every project check with its bad input. Each run below started from a fresh
clone with ``build/`` an empty folder, on 15 cores.

======== ========= ======== ============== ============== ==================
Run      Commit    Duration mfe_channel    mfe_top        Project checks
======== ========= ======== ============== ============== ==================
E1       b5f3a54   42 min   SIGNOFF PASS   SIGNOFF PASS   check-targets FAIL
E2       7904128   43 min   SIGNOFF PASS   SIGNOFF PASS   all PASS
E3       251dad0   54 min   SIGNOFF PASS   SIGNOFF PASS   handoff-check FAIL
======== ========= ======== ============== ============== ==================

E1 ran without the sibling folder that holds the locked limits, so its
``lock`` check had nothing to compare; E2 and E3 ran with it, and ``lock``
passed. E1's top kept 11.6% of its placed cells as hold buffers (run record
*Hold repair at its causes*). E2 and E3 build the same layout, byte for
byte; E3 adds ``make handoff-check`` and the pin-order tables to the run.

Verdicts of E3:

::

   SIGNOFF PASS mfe_channel: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   SIGNOFF PASS mfe_top: 29 passed; not applicable: frozen, antenna, rebuilt,
     faults, record

Project checks of E3:

::

   checks: check-dividers:PASS
   checks: check-exceptions:PASS
   checks: check-scan:PASS
   checks: check-xprop:PASS
   checks: check-targets:PASS
   check-flat: PASS
   handoff-check: mfe_channel:PASS
   handoff-check: mfe_top:FAIL
   pin-tables-check: PASS
   checks-bad: every check rejected its bad input
   check-flat-bad: PASS
   handoff-check-bad: PASS, the check rejected the bad input
   pin-tables-check-bad: PASS, the check rejected the bad input

The top's hand-off check failed on shift setup alone, 1.2 to 3.7 ps off
sign-off's against a tolerance of 1 ps, because the hand-off constraints took
one port reference register for all three corners and sign-off takes one a
corner. Commit cbc6e63 writes the hand-off constraints one mode and corner a
file. Run H1 repeated ``make handoff handoff-check handoff-check-bad`` at that
commit on E3's build, with E3's sign-off slack reports, and passed at both
levels: every figure within 1 ps of sign-off's and no unmatched object.

Flat timing of E3 (run F6), slow and fast corner:

=========================== ============== ==============
Figure                      slow           fast
=========================== ============== ==============
func setup WNS              +42.6 ps       +289.6 ps
func hold WNS               +6.0 ps        +1.4 ps
shift hold WNS              +6.7 ps        +1.9 ps
clk_fold skew               47.1 ps        31.8 ps
clk_half skew               56.9 ps        17.0 ps
clk_scan skew (shift)       47.1 ps        31.8 ps
worst crossing skew         71.4 ps        29.2 ps
=========================== ============== ==============

The thin margins of the first sign-off of the top (hold +4.4 ps, worst
crossing 91.4 ps in F1) now read +6.3 ps and 71.4 ps. The channel's hold
fell from +10.7 ps to +1.1 ps, at a step input in shift at the fast corner,
because its repair margin is now the measured 6 ps instead of 10 ps.

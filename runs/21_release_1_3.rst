Release 1.3 from a clean checkout
=================================

Run E8 is ``make signoff`` at commit a037d8a, in a fresh clone with
``build/`` an empty folder, on 15 cores. The commits after it change
documents, pictures, the tools notes and the name of the review's scratch
folder only.

The run
-------

``make signoff`` wrote both patched copies of the RTL, then laid out release
1.1 (release 1.0.1 and ECO 1 on it) beside the 1.333 GHz grade's spare base
and ECO 2 on that base; both layouts were done after 851 s. It then ran the
six sign-off configurations one whole run at a time in one lane, and the
project's checks in two lanes beside it: release 1.1's and the base's checks
in one (they share the crossing order and spare check folders), ECO 2's in
the other. The ECO 2 lane ended at about 27 minutes after the layouts, the
other check lane at about 47, and the sign-off lane, the longest, at 55
(the top's runs take about 13 minutes each, the channel's about 6). The whole
run took 4,176 s (70 minutes) and exited 0, against 7,021 s for E7's four
configurations run one step at a time.

::

   SIGNOFF PASS mfe_channel_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mfe_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mfe_channel_1333: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mfe_top_1333: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mfe_channel_1333_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mfe_top_1333_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  record       16 of 16 items passed      (all six)
   PASS  frozen       4 of 4 items passed        (both ECO 2 configurations: base_layers, pins, pin_order, outline)
   signoff: 4176 s, exit 0

Every project check passed, each on its own log in ``build/signoff_logs``:
release 1.1's hand-off views, checks, flat timing, hand-off check, pin
tables, ECO 1's cone check and the crossing order checks; the base's routed
reports, checks, flat timing, hand-off check and comparison, macro places,
spare check and cells by origin; ECO 2's hand-off views, checks, flat timing,
hand-off check and comparison, spare check (four used at each level), reset
hold test, port comparison and review; and every bad input.

Release 1.1's synthesized netlists, routed DEFs and GDS files are byte for
byte those of E7, and the base's and ECO 2's those of runs G5 and EC2 (md5 of
``synth.v``, ``9_final.def`` and the GDS at both levels), so the figures of
those run records hold for E8.

Release runs
------------

Run E8R is ``signoff run signoff/NAME.toml --release`` on E8's build for each
of the six configurations, one at a time, each into a folder of its own:

::

   mfe_channel_eco1       329 s  SIGNOFF PASS mfe_channel_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   mfe_top_eco1           743 s  SIGNOFF PASS mfe_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   mfe_channel_1333       320 s  SIGNOFF PASS mfe_channel_1333: 30 passed; not applicable: antenna, rebuilt, levels, faults
   mfe_top_1333           762 s  SIGNOFF PASS mfe_top_1333: 31 passed; not applicable: antenna, rebuilt, faults
   mfe_channel_1333_eco2  299 s  SIGNOFF PASS mfe_channel_1333_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   mfe_top_1333_eco2      744 s  SIGNOFF PASS mfe_top_1333_eco2: 31 passed; not applicable: antenna, rebuilt, faults

Mutants at the release bars: every channel 30 of 30 drawn and 15 of 20
control (mutant 94 proved equivalent and replaced), every top 28 of 30 and
19 of 20. Release 1.1's channel caught 15 of 20 here against 14 in E7R: the
equivalence proof of mutant 94 decides within its time in some runs and not
in others, so the count stands at the bar or one above it. Lines and
branches were 100% at every configuration.

Continuous integration
----------------------

Run CI11 is ``bash .ci/run`` in a fresh clone at commit 50f60cd, with an
empty ``HOME``, beside E8R: 31 steps passed in 909 s, among them ECO 2's
benches on its RTL (``bench-eco2``), the reset hold test, the port
comparison, the review and their bad inputs, the crossing order watches on
ECO 2's RTL, and the spare check at the channel's placement with its bad
input (``check-spares-ci``). Run CI10 at 79ae929 passed the same steps in
1,036 s beside the development runs.

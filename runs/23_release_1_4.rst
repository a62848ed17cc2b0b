Release 1.4: power and area recovery
====================================

Release 1.4 is ECO 3's RTL (ECO 1, ECO 2 and the SRAM clock gates) laid out
anew from synthesis at 750 ps, in release 1.3's outline with its pins, pin
order and macro places, with the spare plan of the grade. It is built by
``make layout-lp`` (``mk/lp.mk``), whose settings files source the grade's,
and judged by ``signoff/mfe_channel_1333_lp.toml`` and
``signoff/mfe_top_1333_lp.toml``. The plan and the baseline are in the run
record *Release 1.4: baseline and plan*.

Layouts LP1 to LP5 ran at 8 threads on the development build; each was judged
at placement or after the clock tree before it was routed on, and each
change below answers what the one before it showed. Power figures named
*estimate* come from ``make power-estimate`` (``scripts/power_estimate.tcl``),
which times a layout stage with release 1.3's workload activity and reads
35.70 and 166.51 mW where sign-off reads 35.73 and 167.91 mW on release 1.3.
Sign-off figures come from runs PS1 to PS7.

LP1: gates on the chip enable, no crosstalk cures
-------------------------------------------------

ECO 3's first form gated each macro's clock with its chip enable itself, and
the top left out the router's crosstalk cures (``noise_cures 0``). The clock
tree hung each gated SRAM, with a buffer of its own, at the first level that
led its registers by the advance.

- The gate's enable in the banks carries ``slot_forward``, an address compare
  late in the cycle, and its clock pin sees the edge ahead of the macro. After
  the tree, setup at the gates' enables was -118.4 ps on 11 ends, and repair
  closed it at +11.4 ps with 10,044 resizes and 361 buffers.
- At the top, the cure buffers fell from 7,603 to 3,077 BUFx2, and the top's
  cells to 5,127 um2. Hold repair rose instead: 1,587 ends at the step
  dispatch took hold buffers, against 55 in release 1.3. The schedule store's
  SRAM 1 landed 61.7 ps ahead of its registers, the next level up from one
  that missed the 25 ps advance.

LP2: an enable that settles early
---------------------------------

ECO 3 took its present form: the gate opens on ``clock_enable``, which in a
bank is ``slot_valid`` at a read edge and ``write_pending`` at a write edge,
a superset of the chip enable without ``slot_forward``. A gated SRAM now hangs
by its gate's clock pin, with no buffer of its own, on the tree level whose
lead is nearest the advance.

- Setup after the channel's tree was -41.4 ps before repair (-118.4 in LP1)
  and +27.3 ps after it. The routed channel closed at +30.7 ps setup and
  +8.7 ps hold in the flow, and sign-off's power check (PS1) read 32.34 mW,
  3.39 mW under release 1.3 and 1.16 mW under the goal. The gates open on 76%
  to 78% of the edges, against a chip enable set on 72%.
- The project's estimate, with release 1.3's activity and the old chip
  enable's duty standing in for the gates', read 30.30 mW for the channel at
  placement and 31.40 mW routed, and for the top 141.81 mW at placement and
  144.89 mW routed with the channel at 31.40 mW (148.64 mW with the channel's
  sign-off figure). Its gap to sign-off in the channel, 0.94 mW routed, is the
  stand-in duty: with the activity of the channel's own sign-off run the
  estimate reads 31.50 mW, and the groups other than the macros agree within
  0.05 mW.
- The top still padded 1,756 hold ends at the step dispatch. The hold paths
  run from the fabric port's clk_half registers to the step dispatch's
  clk_step registers, which sat 53 ps later at the fast corner. The divided
  clocks' delay chains had stopped with clk_step 11 ps behind clk_fold and
  clk_half 8 ps ahead of it. In release 1.3 the cure buffers on these nets
  had given the delay that hold now took from delay cells.

LP3: divided trees aimed ahead of the fold tree
-----------------------------------------------

At the top the divided clocks' chains aim 12 ps ahead of the fold tree
(``clock_balance -12``), so that clk_step's chain stops at two buffers, ahead
of clk_half. Setup at the top had 88 ps to spare.

- Hold ends at the step dispatch fell from 1,756 to 885, and the top's cells
  to 5,005 um2, still 5 um2 over the goal.
- Timing-driven global placement had kept 2,865 of its repair cells
  (231 um2) in the netlist.

LP4: no repairs kept from timing-driven placement
-------------------------------------------------

At the top, global placement keeps none of its repairs
(``place_keep_resize 0``), and the repairs after placement buffer what slew,
capacitance and timing need.

- The top's cells came to 4,981.7 um2 at +62.3 ps of setup in the flow. The
  repair after placement found 1,175 long wires and put 3,197 buffers on
  1,143 nets.
- Long strip nets on upper layers were judged at placement on a copy of this
  layout, with the 2,037 nets of 50 um or more held to M4-M7 and then to
  M6-M7: 3,148 and 3,069 buffers against 3,197, and 12 um2 less at best. The
  repair's long-wire rule hardly follows the layers, so the measure was not
  taken.
- Sign-off of the top (PS5) read 149.51 mW and 4,981.7 um2, and failed twice.
  Sixteen scan outputs met a channel's scan output pin with no cell between,
  because no cure buffer stood there any more. Hold in shift at the fast
  corner was -0.8 ps on the path from ``scan_in[3]`` to its first scan flop,
  which the flow's extraction put at +4.1 ps.

LP5: output buffers and hold on extracted wires
-----------------------------------------------

The tree stage puts a buffer ahead of every top output that a block drives
(``buffer_block_outputs 1``), and after detailed routing the ends within 8 ps
of hold are padded once more (``extracted_hold_margin 8``, 4 ps elsewhere).

- The top's cells came to 4,891.5 um2 at +81.0 ps setup and +8.1 ps hold in
  the flow. The channel's databases were rebuilt byte for byte.
- PS6 and PS7 recorded both levels (``--record``): the channel gives SIGNOFF
  OPEN with 28 checks passed, the top SIGNOFF OPEN with 29, its levels check
  open because the channel is.

Development sign-off runs
-------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Level
     - Result
   * - PS1
     - LP2
     - channel
     - ``--only power``: 32.343 mW
   * - PS2
     - LP4
     - channel
     - FAIL: mutants (control 13 of 20), record (no row yet)
   * - PS3
     - LP4
     - channel
     - FAIL: mutants; ``--record``
   * - PS4
     - LP4
     - channel
     - OPEN: mutants, listed in ``signoff/pending``
   * - PS5
     - LP4
     - top
     - FAIL: slack (hold -0.8 ps, shift, FF), electrical (port buffers);
       149.51 mW, 4,981.7 um2
   * - PS6
     - LP5
     - channel
     - OPEN: mutants; ``--record``; 32.343 mW
   * - PS7
     - LP5
     - top
     - OPEN: levels; ``--record``; 149.32 mW, 4,891.5 um2, setup +87.8 ps,
       hold +1.1 ps

The channel's control mutants
-----------------------------

PS2 to PS6 drew the same 20 control mutants and caught 13, one under the bar
of 14. Two survivors are new against release 1.3's draw:

- Mutant 94 sets ``clock_enable & ~scan_en`` to 1 in a bank's wrapper. The
  macro is then clocked at every edge outside ``warn``; where ``ce_in`` is
  low it does nothing, so no port changes and the locked benches cannot see
  it. Sign-off's equivalence proof compares the macro at its pins, where the
  clock differs, and keeps the mutant. A watch bound into the configuration's
  bench was tried and refused by the design check, which counts a bind as the
  bench reaching inside the design. The project's own watch
  (``make gate-watch``, ``tb/power_intent``) runs the channel's workload with
  the watch bound to every SRAM wrapper; ``make gate-watch-bad`` applies this
  very mutant to all banks and stops at the watch.
- Mutant 96 inverts ``hold_count[0]`` in the reset and align stage. Its
  equivalence proof ran past its 20 s of CPU time in every run of ECO 3's
  channel. On ECO 2's netlists it had finished in 14.4, 14.3 and 16.1 s (E8R),
  and then it is replaced by a new draw.

Three ways to close the miss were tried. A watch bound into the
configuration's bench was refused by the design check. The project's own
watch catches mutant 94 in the channel's workload (``make gate-watch`` and
``gate-watch-bad``). The review's bank miter, run on the copy with that
mutant (``make review-eco3-open-gate``), proves the macro's data, the
addressed word and the bank's registers equal to ECO 2's at every half cycle
in about a second, so the mutant is one that no bench at the ports can catch,
and sign-off's own proof, which compares the macro at its pins, cannot set it
aside. The testbench is locked, and neither the design nor the draw may be
changed to remove a survivor. The miss stands in ``signoff/pending`` with a
reason that starts with ``tool:``.

Before and after
----------------

Release 1.3 is ECO 2 of run E8; release 1.4 is LP5 with its runs PS6 and PS7,
which run E9 rebuilds byte for byte (section *Release 1.4 from a clean
checkout* below). Sign-off reads power on the workload test in mode
``func`` at TT with ``clk_fold`` at 0.75 ns in both releases.

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - Group
     - Channel 1.3
     - Channel 1.4
     - Top 1.3
     - Top 1.4
   * - Internal
     - 18.78
     - 15.40
     - 14.61
     - 9.92
   * - Switching
     - 3.06
     - 3.05
     - 5.63
     - 5.31
   * - Leakage
     - 0.53
     - 0.53
     - 0.28
     - 0.27
   * - Clock
     - 1.44
     - 1.37
     - 2.73
     - 2.79
   * - Sequential
     - 3.47
     - 3.46
     - 4.75
     - 4.91
   * - Combinational
     - 2.46
     - 2.47
     - 5.22
     - 3.60
   * - Macro
     - 28.36
     - 25.04
     - 155.22
     - 138.03
   * - Total
     - 35.73
     - 32.34
     - 167.91
     - 149.32
   * - Own share of the top (total less four channels)
     -
     -
     - 24.98
     - 19.95

Where the milliwatts went:

- Channel, 3.39 mW: the bank SRAMs' clock energy, 3.32 mW of the macro group
  (15.00 to 11.68 mW of SRAM Liberty power; the stated 13.36 mW is unchanged),
  and 0.07 mW of clock tree. The standard cells are otherwise within
  0.02 mW of release 1.3.
- Top, 18.59 mW: 13.56 mW through the four channels, 3.63 mW of the schedule
  store SRAMs' clock energy (7.83 to 4.20 mW), and 1.62 mW of combinational
  power, most of it the cure buffers and resizes that LP1 left out. Clock and
  sequential power rose by 0.22 mW with the two gates and the moved tree.

.. list-table:: Cells and area
   :header-rows: 1

   * - Figure
     - Channel 1.3
     - Channel 1.4
     - Top 1.3
     - Top 1.4
   * - Standard cells, taps left out (sign-off's ``cell_area_um2``)
     - 1,981.8 um2
     - 2,002.1 um2
     - 5,570.0 um2
     - 4,891.5 um2
   * - Placed standard cells without taps
     - 13,908
     - 14,104
     - 33,162
     - 25,314
   * - Netlist cells (synthesis)
     - 11,655
     - 11,601
     - 18,875
     - 18,875
   * - Repair of slew and capacitance
     - 576 cells, 39.9 um2
     - 597, 44.4 um2
     - 8,647, 706.2 um2
     - 1,193, 101.9 um2
   * - Timing repair
     - 312, 26.7 um2
     - 578, 53.4 um2
     - 138, 12.3 um2
     - 473, 28.7 um2
   * - Hold repair
     - 566, 43.7 um2
     - 674, 45.8 um2
     - 2,169, 181.4 um2
     - 2,095, 174.2 um2
   * - Clock tree
     - 125, 19.1 um2
     - 110, 16.9 um2
     - 984, 162.0 um2
     - 983, 151.8 um2
   * - Scan cells
     - 82, 10.5 um2
     - 66, 11.9 um2
     - 1,202, 120.0 um2
     - 345, 40.5 um2
   * - Input port buffers
     - 568, 39.1 um2
     - 568, 39.1 um2
     - 577, 42.3 um2
     - 784, 56.9 um2
   * - Spare cells
     - 215
     - 229
     - 583
     - 583
   * - SLVT share
     - 9.1%
     - 5.2%
     - 3.2%
     - 1.9%
   * - Hold buffers (share of placed cells)
     - 574 (4.1%)
     - 682 (4.8%)
     - 2,205 (6.6%)
     - 2,131 (8.4%)
   * - Wire length
     - 131.2 mm
     - 133.3 mm
     - 391.6 mm
     - 405.9 mm

Where the square microns went at the top: 604 um2 of slew and capacitance
repair (the cures and the repairs that timing-driven placement kept) and
80 um2 of scan cells (the scan enable tree, which the cures had buffered
along with the rest), with 17 um2 less of hold repair and clock tree and 8 um2
less of netlist cells, against 16 um2 more timing repair and 15 um2 more port
buffers (207 cells, 16 of them the new output buffers). The channel gained
20 um2, 27 um2 of it timing repair at global routing.

.. list-table:: Slack by mode and corner, sign-off (ps)
   :header-rows: 1

   * - Check
     - Channel 1.3
     - Channel 1.4
     - Top 1.3
     - Top 1.4
   * - Setup, func, SS
     - +49.7
     - +42.7
     - +49.7
     - +87.8
   * - Setup, func, TT / FF
     - +127.2 / +161.7
     - +115.9 / +153.7
     - +193.7 / +237.5
     - +201.3 / +246.8
   * - Hold, func, SS / TT / FF
     - +28.2 / +16.2 / +7.4
     - +19.3 / +12.0 / +6.0
     - +9.0 / +9.1 / +5.3
     - +15.7 / +14.3 / +6.8
   * - Setup, shift, SS
     - +6,164
     - +6,152
     - +6,163
     - +6,186
   * - Hold, shift, SS / TT / FF
     - +28.2 / +16.2 / +7.8
     - +18.8 / +10.2 / +4.5
     - +10.7 / +9.9 / +6.2
     - +7.4 / +3.0 / +1.1

Release 1.4 from a clean checkout
---------------------------------

Run E9 is ``make signoff`` at commit 9c71184, in a fresh clone with
``build/`` an empty folder, on 15 cores. It wrote the three patched copies of
the RTL, laid out release 1.1 and then release 1.4 in one lane beside the
grade's base and ECO 2 in another (both done after 1,714 s), and then ran the
eight sign-off configurations one whole run at a time, with release 1.3's
power breakdown and the estimate's bad input after release 1.3's runs and
release 1.4's breakdown after its own. The project checks ran in three lanes
beside it: release 1.1's and the base's with release 1.4's spare check and
cells-by-origin table (32 checks), ECO 2's (13) and release 1.4's (16). The
whole run took 6,897 s (115 minutes) and exited 0, against E8's 4,176 s for
six configurations. Release 1.4's two sign-off runs came last and took 6
and 13 minutes, and the sign-off lane ended four minutes before the first
check lane, the longest.

::

   SIGNOFF PASS mfe_channel_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mfe_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mfe_channel_1333: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mfe_top_1333: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mfe_channel_1333_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mfe_top_1333_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF OPEN mfe_channel_1333_lp (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN mfe_top_1333_lp (not signed off): 30 passed; open: levels; not applicable: antenna, rebuilt, faults
   PASS  goals        5 of 5 items passed       (mfe_top_1333_lp: power 149.32 mW, cells 4,891.5 um2)
   PASS  frozen       3 of 3 items passed       (both release 1.4 configurations: pins, pin_order, outline)
   PASS  record       16 of 16 items passed     (both release 1.4 configurations)
   signoff: 6897 s, exit 0

Every project check passed, each on its own log in ``build/signoff_logs``,
and every bad input was rejected. Release 1.4's lane ran its routed reports
(four turn loops with no write-data pin behind a buffer, slack 307.1 ps or
more), checks, flat timing, hand-off check and comparison, macro places
against release 1.3's base, the port comparison with release 1.1, the gate
watch, the review's proofs and their bad inputs; its spare check passed in
the first lane.

The synthesized netlists, routed DEFs and GDS files of releases 1.1 and 1.3
are byte for byte those of E8, and release 1.4's those of LP5 (md5 of
``synth.v``, ``9_final.def`` and the GDS at both levels of each), so the
figures of PS6 and PS7 hold for E9.

Release runs
------------

Run E9R is ``signoff run signoff/NAME.toml --release`` on E9's build for each
configuration, one at a time, each into a folder of its own, release 1.4's
first:

::

   mfe_channel_1333_lp     329 s  SIGNOFF FAIL mfe_channel_1333_lp (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults
   mfe_top_1333_lp         785 s  SIGNOFF FAIL mfe_top_1333_lp (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults
   mfe_channel_eco1        348 s  SIGNOFF PASS mfe_channel_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   mfe_top_eco1            799 s  SIGNOFF PASS mfe_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   mfe_channel_1333        309 s  SIGNOFF PASS mfe_channel_1333: 30 passed; not applicable: antenna, rebuilt, levels, faults
   mfe_top_1333            817 s  SIGNOFF PASS mfe_top_1333: 31 passed; not applicable: antenna, rebuilt, faults
   mfe_channel_1333_eco2   306 s  SIGNOFF PASS mfe_channel_1333_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   mfe_top_1333_eco2       755 s  SIGNOFF PASS mfe_top_1333_eco2: 31 passed; not applicable: antenna, rebuilt, faults

At a release nothing may be open, so release 1.4's channel fails on its
control mutants (13 of 20, as in E9) and its top on its levels check; every
other check passes at both, and the top's benches catch 29 of 30 drawn and
19 of 20 control mutants. Releases 1.1 and 1.3 give SIGNOFF PASS:
channels 30 of 30 drawn and control 15, 14 and 15 of 20 (``eco1``, ``1333``,
``1333_eco2``), tops 28 of 30 and 19 of 20. Lines and branches were 100% at
every configuration.

Continuous integration
----------------------

Run CI12 is ``bash .ci/run`` in a fresh clone at commit 9c71184, with an
empty ``HOME``, beside E9's layouts: 38 steps passed in 1,445 s. The new
steps are release 1.4's benches on ECO 3's RTL (``bench-lp``), the port
comparison with its bad input, the gate watch with its bad input, the bad
inputs of ECO 3's review and the power breakdown's bad inputs; together they
take about three minutes. The review's proofs (about five minutes) and the
power estimate's bad input, which reads a sign-off run's activity, run in
``make signoff`` only. An earlier clone of the same steps at 8457637 found
both of those failing in a clean build, which commit 9c71184 mended.

Control mutants of release 1.3's channel between runs
-----------------------------------------------------

The channel's control mutants have stood at 14 or 15 of 20 between sign-off
runs of the same commit, where 14 is the bar. The release runs below judged
the same RTL for each configuration, and each drew the same 20 control
mutants.
Their survivors, from the runs' logs and, for E8R, ``mutants/mutants.csv``:

.. list-table::
   :header-rows: 1

   * - Run and configuration
     - Caught
     - Survivors
     - Mutant 94 (``hold_count[0]`` inverted)
   * - E5R, ``mfe_channel_eco1``
     - 14 of 20
     - 92, 94, 98, 102, 103, 105
     - survived
   * - E6R, ``mfe_channel_eco1``
     - 15 of 20
     - 92, 98, 102, 103, 105
     - equivalent, redrawn
   * - E7R, ``mfe_channel_eco1``
     - 14 of 20
     - 92, 94, 98, 102, 103, 105
     - survived
   * - E7R, ``mfe_channel_1333``
     - 15 of 20
     - 92, 98, 102, 103, 105
     - equivalent, redrawn
   * - E8R, ``mfe_channel_eco1``
     - 15 of 20
     - 92, 98, 102, 103, 105
     - equivalent in 14.4 s
   * - E8R, ``mfe_channel_1333``
     - 15 of 20
     - 92, 98, 102, 103, 105
     - equivalent in 14.3 s
   * - E8R, ``mfe_channel_1333_eco2``
     - 15 of 20
     - 92, 98, 101, 102, 105
     - equivalent in 16.1 s
   * - E9R, ``mfe_channel_eco1``
     - 15 of 20
     - 92, 98, 102, 103, 105
     - equivalent, redrawn
   * - E9R, ``mfe_channel_1333``
     - 14 of 20
     - 92, 94, 98, 102, 103, 105
     - survived; its proof log ends with no verdict

Only mutant 94 changes verdict. Sign-off first tries to prove each
surviving mutant equivalent, with 20 s of CPU time for the proof
(``prlimit --cpu=20`` in ``mutants/proofs/proof94.log.cmd``). In E8R the
proof finished in 14 to 16 s and the mutant was set aside and redrawn. In
E9R's run of ``mfe_channel_1333``, on databases equal to E8's byte for byte,
the proof log stops after its first five frames with no verdict, which is
what the CPU limit gives, and the mutant stands as a survivor; E5R and E7R's
run of ``mfe_channel_eco1`` show the same. The margin is a few seconds of CPU
time, and the runs that lost it were not all under load. The other five survivors
are stable; ECO 2's draw gives two of them one number lower (101 and 102 for
102 and 103). Nothing was changed for this
record: the testbench is the locked one, and no setting of the runs moved.

The strip nets of release 1.4 (``make power-breakdown-lp``) are 3,646 nets
with 11.9 pF of wire against 9.2 pF of pins at TT and 83 repair cells on them.
Without the cure buffers each of them runs from its driver in the strip to
the channel's pin in one piece, where in release 1.3 a cure buffer near the
channel cut most of them short (5.0 pF of wire against 6.2 pF of pins, 1,362
repair cells), so the two sets of figures count different nets.

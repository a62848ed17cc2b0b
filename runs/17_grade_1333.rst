Speed grade 1.333 GHz
=====================

The grade lays out release 1.1's RTL (the frozen RTL with ECO 1) again with
``clk_fold`` at 750 ps, clk_half at 1.5 ns and clk_step at 3.0 ns, each with
3% setup uncertainty, in release 1.1's outline and with its pins and macro
places. Run G1 is its first and only attempt: ``make layout-grade`` on 15
cores (commit 21a4246 and the two commits after it, which add the grade's
settings and make targets), then sign-off of both grade configurations and
every project check on the grade's folders. Run E7 rebuilds it from a clean
checkout beside release 1.1.

The paths before the run
------------------------

At 833.3 ps, in E6, the channel's worst path ran from the fold sequencer's
``bundle_desc`` to ``pair1_read_first`` (11 levels, 747 ps of data path,
+39.7 ps), then from ``bundle_addr`` through a carry chain to a bank's SRAM
address, and the top's ran from the step divider's ``step_q`` through the
gated restart (+85.4 ps). The grade takes 83.3 ps of period and gives back
2.5 ps of uncertainty, so the channel's cones were 41 ps short at 750 ps
with the release's cells, and the top's 4 ps ahead. The layout's list of
barred cells excluded every SLVT cell, and both levels held 0.9% and 0.0%
SLVT against the 35% allowed, so the Vt choice was the first lever, before
sizing, useful skew or a change of placement.

Attempt 1 (G1)
--------------

What changed, and why:

- The functional constraints read ``MFE_GRADE``. With 1333 they set the
  grade's periods and uncertainties. Without it they write the same SDC as
  before, compared byte for byte with ``write_sdc`` on release 1.1's placed
  databases, so the 1.2 GHz layout is unchanged.
- Synthesis runs at 750 ps on the patched RTL, as at 833.3 ps with RVT, LVT
  and SLVT cells all allowed. It estimated -17.5 ps for the channel with
  6.2% SLVT (11,645 cells) and -20.1 ps for the top.
- The layout's settings for the grade (``flow/LEVEL/grade_1333.tcl``) source
  the release's and take ``*_SL`` out of the list of barred cells, so that
  repair can use SLVT where a path needs it. The channel keeps the release's
  318 rows in place of a height from the netlist.
- The channel's ``scan_in`` budget falls from 530 to 450 ps. The inner path
  from the pin to the first chain flop keeps its length, which left +54.4 ps
  at 833.3 ps, and would miss by about 26 ps at 750 ps. The top drives these
  pins from its own scan inputs with 330 ps outside, so its route keeps
  120 ps. The other channel budgets stay: ``read_*`` (380 ps outside),
  ``rst_n`` and ``align`` (420 ps) and the step bundle (350 ps on clk_half)
  all keep over 88 ps inside at 750 ps.

The router's figures, slow corner, clk_fold:

::

   channel  6_place               setup WNS 33.6 ps   (E6 at 833.3 ps: 26.1 ps)
   channel  route_extracted       setup WNS 25.9 ps   hold WNS 10.8 ps
   top      6_place               setup WNS 85.1 ps
   top      route_extracted       setup WNS  5.3 ps   hold WNS  4.1 ps
   both     final drc violations: 0, antenna violations: 0

Sign-off of the channel (``signoff/mfe_channel_1333.toml``):

::

   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_ops_per_step=8 bench_read_latency_steps=2 synth_cells=11645
     power_mw=35.678 period_ns=0.75 setup_slack_ns=0.037135 hold_slack_ns=0.010052
   SIGNOFF PASS mfe_channel_1333: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record

The channel's run started before its ``[frozen]`` table was added, so frozen
was not applicable there; E7 judges it. The top's first run took bench files
that bound the crossing order watches into the design, which sign-off's
design check refuses and whose watches then fired in gate-level runs from
random start states, so it failed design and gatesim. Its second run, on the
committed bench files, passed every check except levels, which refused the
channel's verdict because the RTL's comments had changed after the channel's
run:

::

   PASS  frozen       3 of 3 items passed
   figures: bench_ops_per_step=32 bench_read_latency_steps=3 synth_cells=18872
     power_mw=167.22 period_ns=0.75 setup_slack_ns=0.014561 hold_slack_ns=0.003654
   FAIL  levels       build/signoff/mfe_channel_1333/report.json says PASS, but
     changed since: build/eco/rtl/mfe_fold_sequencer.sv, build/eco/rtl/mfe_read_unpack.sv

Every project check passed on G1's folders: the five checks of
``make checks``, flat timing in four sessions, the hand-off check of both
levels within 1 ps of sign-off, the hand-off comparison, the macro places and
every bad input. No second attempt was needed.

The top's worst path at 750 ps runs from a channel's result pins into the
fabric port's result registers (``g_entry[3].g_channel[2].result[44]``,
+14.6 ps by the channel's view, +29.0 ps flat); the channel's from
``bundle_ticks`` to ``pair1_address`` (+37.1 ps) and from ``bundle_desc`` to
``pair1_read_first`` (+39.0 ps).

Slack by mode and corner
------------------------

Sign-off's figures in ps, release 1.1 (E6, 833.3 ps) against the grade
(G1, 750 ps):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode and corner
     - Channel, E6
     - Channel, G1
     - Top, E6
     - Top, G1
   * - func SS setup / hold
     - +39.7 / +24.5
     - +37.1 / +28.1
     - +85.4 / +9.3
     - +14.6 / +12.0
   * - func TT setup / hold
     - +117.6 / +15.6
     - +133.7 / +15.9
     - +251.6 / +8.2
     - +210.3 / +8.9
   * - func FF setup / hold
     - +151.9 / +7.0
     - +163.5 / +10.7
     - +301.4 / +6.4
     - +250.0 / +3.7
   * - shift SS hold
     - +11.4
     - +25.8
     - +10.0
     - +9.9
   * - shift TT hold
     - +5.8
     - +15.2
     - +8.3
     - +7.7
   * - shift FF hold
     - +1.1
     - +10.1
     - +6.3
     - +4.3

Flat timing of the top with its four channels (``make check-flat-grade``):
setup +29.4 ps (E6 +41.0 ps at 833.3 ps) and hold +3.8 ps at func FF
(E6 +1.4 ps).

Other figures
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - E6 (833.3 ps)
     - G1 (750 ps)
   * - SLVT share (``make checks``)
     - 0.9% channel, 0.0% top
     - 708 of 13,862 (5.1%) channel, 960 of 32,272 (3.0%) top
   * - hold buffers (``make checks``)
     - 533 (3.7%) channel, 2,466 (7.3%) top
     - 630 (4.5%) channel, 1,826 (5.7%) top
   * - power, workload run at the period
     - 32.3 mW channel, 151.5 mW top
     - 35.7 mW channel, 167.2 mW top
   * - static IR drop
     - 0.49% channel, 0.74% top
     - 0.55% channel, 0.82% top (limits 2% and 1%)
   * - insertion, flat, func SS
     - clk_fold 413 to 461 ps, divided 431 to 496 ps
     - clk_fold 344 to 398 ps, clk_half 361 to 428 ps, clk_step 365 to 375 ps
   * - skew, flat, func SS
     - 47.1 / 57.8 / 9.5 ps, crossing 72.2 ps
     - 53.2 / 66.9 / 10.4 ps (clk_fold, clk_half, clk_step), crossing 75.7 ps
   * - turn loops, func SS
     - 390.9 to 399.4 ps, no buffered write-data pin
     - 312.5 to 319.4 ps, no buffered write-data pin
   * - channel utilization
     - 55.9% placed
     - 54.7% placed, 56.0% final

The turn loops' slack comes from the channel's routed reports
(``make reports-grade``), which time each bank's read data through the lane
select and the forwarding mux into the same bank's write port, against the
macro's 50 ps write setup.

The benches ran at 750 ps in both sign-off runs: 32 operations per step and
a read latency of 3 steps at the top, 8 and 2 at the channel. Throughput is
10.67 G operations per second.

Both grades from a clean checkout (E7)
--------------------------------------

Run E7 is ``make signoff`` at commit 0bcaf50, in a fresh clone with
``build/`` an empty folder, on 15 cores. It built release 1.1 and the grade
side by side (both layouts done after 957 s), then ran the four sign-off
configurations one at a time and every project check of both grades, and
exited 0 after 7,021 s. Release 1.0.1's and ECO 1's netlists, DEFs and GDS
files are byte for byte those of E6, and the grade's those of G1 (md5 of
``synth.v``, ``9_final.def`` and the GDS at both levels). Every whole run
compared its figures with ``runs/signoff.csv`` and passed the record check.

::

   SIGNOFF PASS mfe_channel_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mfe_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mfe_channel_1333: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mfe_top_1333: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  frozen       3 of 3 items passed        (both grade configurations)
   PASS  record       16 of 16 items passed      (all four)
   compare-macros: PASS, die ( 0 0 ) ( 102276 90180 ) and 4 macros in the same places
   compare-macros: PASS, die ( 0 0 ) ( 427680 145800 ) and 6 macros in the same places
   signoff: 7021 s, exit 0

Flat timing in E7, setup and hold in ps:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Session
     - 1.2 GHz (release 1.1)
     - 1.333 GHz
   * - func, slow
     - +41.0 / +6.0
     - +29.4 / +9.3
   * - func, fast
     - +290.0 / +1.4
     - +239.7 / +3.8
   * - shift, slow
     - +6,147.4 / +6.7
     - +6,185.4 / +7.2
   * - shift, fast
     - +6,426.8 / +1.9
     - +6,428.8 / +4.2

Run E7R is ``signoff run signoff/NAME.toml --release`` on E7's build for
each of the four configurations, one at a time, each into a folder of its
own:

::

   SIGNOFF PASS mfe_channel_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mfe_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mfe_channel_1333: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mfe_top_1333: 31 passed; not applicable: antenna, rebuilt, faults

Mutants at the release bars: release 1.1's channel 30 of 30 drawn and 14 of
20 control, the grade's channel 30 of 30 and 15 of 20 (mutant 94 proved
equivalent there and replaced), both tops 28 of 30 and 19 of 20. Coverage
passed at every configuration.

Not done
--------

Sizing, useful skew and placement of the critical cones were not tried,
because the first attempt closed both levels. No RTL change was made, so no
patch and no review of one exist for the grade.

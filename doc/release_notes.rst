============================
Martinique-MFE release notes
============================

Releases 1.1.1, 1.3.1 and 1.5.1
===============================

Each of these is an earlier release with ECO 4 on its routed databases, a
drop-in replacement with the same outline, pins, pin order and macro places:
release 1.1.1 at 1.2 GHz, and releases 1.3.1 and 1.5.1 at 1.333 GHz. They
replace releases 1.1, 1.3 and 1.5, which are no longer handed off, and
release 1.4. The run records *ECO 4: the stage-1 reset hold and the room
assertions in shift*, *Release 1.5.1: ECO 4 within the crosstalk bars* and
*Release 1.5.1: ECO 4 at the top kept off the clock tree* hold the figures.

What changed
------------

- The top bench's reset test is restored: a reset sampled before the logic
  has left reset from an earlier one only extends the reset window, and the
  scan case holds a first beat on the link through the shift. Releases 1.1 to
  1.5 fail it on two faults.
- ECO 4 (``eco/04_reset_sample_hold.patch``, and
  ``eco/04_reset_sample_hold_on_eco1.patch`` for release 1.1's stage) keeps
  ``logic_reset`` and ``warn`` set while a later reset is in the stage-1
  sample, so a reset first sampled at R+12 or E+12 keeps ``fab_req_ready`` at
  0 until the later reset's own counts open the link (review row K4). It also
  rests the fabric port's room assertions from scan shift until the next
  reset has acted; that part changes no netlist.
- Releases 1.3.1 and 1.5.1 build the term from six spare cells at each level,
  and release 1.5.1's channel from seven, with metal and vias only
  (``eco/04_reset_sample_hold.spares``, ``eco/04_reset_sample_hold_r15.spares``).
  In the channel the term takes ``rst_n`` behind its port buffer, ahead of
  its hold buffers; in release 1.5.1 through a spare buffer that keeps hold
  less the coupling loss, so that the channel keeps release 1.5's crosstalk
  figures and its timing view asks of the top what release 1.5's did.
  At release 1.5.1's top, whose spares lie under the clk_fold tree, the ECO
  keeps the wires of nets that only gain loads and routes with the free
  tracks beside the clock wires of its window blocked, so that its one listed
  crosstalk end reads no worse than in release 1.5.
  Release 1.1.1 transplants ECO 4's synthesized cones onto ECO 1's databases.
- The crosstalk judge holds a listed delay miss open at one end, down to a
  floor, so a new end below 0 in a listed row fails. The top's output gate
  enable is held at release 1.5's figure, -13.118 ps.
- The project's checks that took release 1.1's behaviour at R+12 as their
  reference judge by the interface: the port comparisons take release 1.1.1
  as their reference, the reset hold test covers gaps up to 12 edges, and the
  review's bad inputs were replaced where ECO 4 made them right.
- ``make signoff`` builds and judges the three releases, CI judges release
  1.3.1's bench, coverage and mutants and release 1.5.1's benches.

Verdicts
--------

Run SO4, the development sign-off of the six configurations, gives SIGNOFF
PASS at ``mfe_channel_eco4`` and ``mfe_top_eco4`` (release 1.1.1) and at
``mfe_channel_1333_eco4`` and ``mfe_top_1333_eco4`` (release 1.3.1), and run
SO5 signs off release 1.5.1 as laid out now. Release 1.5.1 stands at SIGNOFF
OPEN: its channel's benches catch 13 of 20 control mutants against a bar of
14 in all but one run, because sign-off's proof leaves one that changes no
output undecided on this RTL (``make hold-count-proof`` proves it equal), and
its top misses its cell area goal (5,213.6 against 5,000 um2), with the
levels check following the channel. Run E14, ``make signoff`` from a clean
checkout at commit ccd0121 (6,473 s), with release 1.5.1's top routed off the
clock tree, rebuilt every ECO 4 database of the development build byte for
byte; its proof settled the channel's survivor, so ``mfe_channel_1333_si_eco4``
passed (14 of 20) and the top stands open on its cell area goal alone. 63
project checks pass, and ``checks-eco4-r15`` fails on the hold buffer share
below. ``signoff run
--release`` was not run on these releases.

Open in 1.5.1
-------------

- The channel's control mutant count and the top's cell area goal, as above
  (``signoff/pending``).
- The crosstalk estimates, as in release 1.5: the channel meets the delay
  bar; at the top one setup end, a clock gate's enable, loses more to
  coupling than it has (-13.0 ps, -13.1 ps in release 1.5); 2 quiet nets in
  the channel and 29 at the top are over the glitch bound (28 in release 1.5)
  (``runs/xtalk_misses.txt``).
- Hold buffers take 10.3% of the channel's placed cells and 15.1% of the
  top's against a tenth (``make checks-eco4-r15`` fails on it). clk_half's
  skew in flat timing is 99.6 ps (run E14).

Release 1.5
===========

Release 1.5 is the 1.333 GHz grade laid out again with protection against
crosstalk. It is a drop-in replacement for release 1.4: the same function at
every port, outline, pins, pin order and macro places, with the spare plan.
Releases 1.1 and 1.3 are rebuilt unchanged, and release 1.4 stays buildable
(``make layout-lp``). The run record *Release 1.5: crosstalk of the
recovered grade* holds the figures.

What changed since 1.4
----------------------

- The project measures crosstalk on every sign-off layout as its own
  estimate (``make xtalk-nets``, ``make xtalk-delay``): coupling of every net,
  a glitch peak on each quiet net against a bound of 0.25 of VDD, and the
  change that the router's coupling term makes to each endpoint's slack.
  Releases 1.1, 1.3 and 1.4 are reported; release 1.5 is judged
  (``make xtalk-judge``), with its misses listed in ``runs/xtalk_misses.txt``.
- Release 1.5 is laid out from release 1.4's placement with repairs timed
  with the router's crosstalk terms from the clock tree on, quiet nets at
  three times the spacing with stronger drivers and upper layers, repeaters
  on the scan enables and, at the top, on the resets, align and ticks, clock
  nets at twice the spacing, and ICGx5 gates on the schedule store SRAMs
  (``make layout-si``). At the top the drivers of the long nets feeding the
  schedule store SRAMs are of size 4 and kept from resizing, and those SRAMs
  are clocked 40 ps ahead of their registers (run SI17), which brought the
  top's crosstalk delay misses from 63 ends (worst -76.4 ps, run E10) to one
  end (-13.1 ps) and its quiet nets over the glitch bound from 89 to 29.
- The channel meets the delay bar in every mode and corner (worst +3.3 ps)
  and draws 32.75 mW; the whole block draws 151.53 mW.
- CI leaves the frozen releases' benches and release 1.3's review proofs to
  ``make signoff`` and adds the crosstalk judge's bad inputs.
- ``make signoff`` builds releases 1.1, 1.3 and 1.5, runs the sign-off
  command on eight configurations and measures the crosstalk of all three
  releases.

Open in 1.5
-----------

- The channel's control mutants stand at the bar: 14 of 20 in runs E10, E10R
  and E11, where one survivor's proof settled within its CPU limit, and 13 of
  20 on the same RTL in run E9R, where it did not. Each survivor's verdicts
  are recorded.
- The top's own cells take 5,213.6 um2 against a goal of 5,000 um2; every
  layout with the protection in place missed it (``signoff/pending``).
- The top's crosstalk delay bar at the slow corner: one setup end below 0,
  a clock gate's enable at -13.1 ps. Quiet nets over the glitch bound: 2 in
  the channel, 29 at the top, 21 of them enables of clock gates
  (``runs/xtalk_misses.txt``).
- One of release 1.4's targets: hold buffers take 10.3% of the channel's
  placed cells and 15.1% of the top's against a tenth, because hold is
  repaired against the early edge that coupling gives (``make checks-si``
  fails on it). Flat timing passes, with clk_half's skew at 99.5 ps.

Verdicts of 1.5
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Verdict
   * - E11, the six configurations of releases 1.1 and 1.3
     - SIGNOFF PASS, on layouts equal to E10's byte for byte
   * - E11, ``mfe_channel_1333_si``
     - SIGNOFF PASS: 30 checks pass, with the power goal, the frozen check
       and the record; control mutants 14 of 20
   * - E11, ``mfe_top_1333_si``
     - SIGNOFF OPEN: 30 checks pass; the cell area goal stands open in
       ``signoff/pending``
   * - E11, project checks
     - 60 pass and reject their bad inputs; ``checks-si`` (hold buffer
       share) fails on release 1.5; the crosstalk judge holds 2 and 7 listed
       misses open
   * - E11R, ``signoff --release``
     - SIGNOFF PASS at the six configurations of releases 1.1 and 1.3 and at
       ``mfe_channel_1333_si``; SIGNOFF FAIL at ``mfe_top_1333_si``, where
       the open area goal may not stand at a release
   * - E10 and E10R, with run SI8's top
     - the same verdicts for the seven configurations that E11 rebuilt byte
       for byte; SI8's top left 63 ends below the delay bar and 89 quiet nets
       over the glitch bound, and ``check-flat-si`` failed on its clk_half
       skew

Release 1.4
===========

Release 1.4 is the 1.333 GHz grade with less power at both levels and fewer
cells at the top. It is a drop-in replacement for release 1.3: the same
function at every port, outline, pins, pin order and macro places, with the
spare plan. Releases 1.1 and 1.3 are rebuilt unchanged. The run records
*Release 1.4: baseline and plan* and *Release 1.4: power and area recovery*
hold the figures.

What changed since 1.3
----------------------

- ECO 3 (``eco/03_sram_clock_gate.patch``) gates the clock of every SRAM
  macro, so that a macro is clocked only where it may be enabled
  (specification, section *Memories*). The channel draws 32.34 mW against
  35.73 mW, the whole block 149.32 mW against 167.91 mW.
- Release 1.4 is laid out anew from synthesis (``make layout-lp``). At the top
  the router's crosstalk cures are left out, the divided clock trees are aimed
  12 ps ahead of the fold tree, timing-driven placement keeps none of its
  repairs, outputs driven by a channel get a buffer, and hold is padded to
  8 ps on extracted wires. The top's own cells fall from 5,570 to 4,892 um2.
- The clock tree hangs a gated SRAM by its gate, on the tree level whose lead
  is nearest the macro's advance.
- New tests and tools: the port comparison of ECO 3 with release 1.1
  (``make eco3-compare``), an independent review with induction proofs of
  both gated blocks (``make review-eco3``), a watch of the gates in the
  project's simulations (``make gate-watch``), each with its bad input; the
  power breakdown by group, unit and origin of a sign-off run
  (``make power-breakdown``), the strip net report and a power estimate at a
  layout stage (``make power-estimate``).
- ``make signoff`` builds releases 1.1, 1.3 and 1.4 and runs the sign-off
  command on eight configurations.

Open in 1.4
-----------

- The channel's control mutants: 13 of 20 caught against a bar of 14, which
  leaves the channel and, through its levels check, the top at SIGNOFF OPEN.
  One survivor opens a bank's SRAM gate wider, which no port shows; the
  project's gate watch catches it. The other is the mutant whose equivalence
  proof ends at its CPU limit in some runs (review row P7,
  ``signoff/pending``).
- Release 1.4's top carries no margin against crosstalk beyond the slew and
  capacitance limits, which sign-off does not time.
- Hold at the top in shift at the fast corner is +1.1 ps at sign-off.

Verdicts of 1.4
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Verdict
   * - E9, ``mfe_channel_1333_lp``
     - SIGNOFF OPEN: 29 checks pass, with the power goal, pins, pin order
       and outline frozen against release 1.3's base, and the record; the
       control mutants stand open in ``signoff/pending``
   * - E9, ``mfe_top_1333_lp``
     - SIGNOFF OPEN: 30 checks pass, with the power and cell area goals,
       the frozen check and the record; its levels check is open because
       the channel's run is
   * - E9, the six configurations of releases 1.1 and 1.3
     - SIGNOFF PASS, on layouts equal to E8's byte for byte
   * - E9, project checks
     - every check passes on the four databases and rejects its bad input:
       release 1.4's checks, flat timing, hand-off check and comparison,
       macro places, spare check, port comparison, gate watch and review
   * - E9R, ``signoff --release``
     - SIGNOFF PASS at the six configurations of releases 1.1 and 1.3;
       SIGNOFF FAIL at both of release 1.4, where the open control mutants,
       and through them the top's levels check, may not stand at a release


Release 1.3
===========

Release 1.3 is the 1.333 GHz grade with spare cells in its base and review
finding E2 fixed as a metal-only ECO on that base (ECO 2). Release 1.1 at
1.2 GHz is rebuilt unchanged, byte for byte as in run E7, with E2 open there.
Release 1.3 replaces release 1.2 at 1.333 GHz. The run records *Spare cells
in the 1.333 GHz grade* and *ECO 2 from spare cells* hold the figures.

What changed since 1.2
----------------------

- A spare cell stage after global placement in the grade's layout
  (``flow/common/spares.tcl``): 215 spare cells in the channel and 583 at the
  top, in groups beside the control units and on a grid, planned in the
  specification's section *Spare cells*. ``make check-spares-grade`` counts
  them by type and region and confirms their ties, ``dont_touch``, chains,
  clock leaves and reach.
- ECO 2 (``eco/02_reset_hold.patch``) keeps ``logic_reset`` set while a later
  trigger is in the reset and align stage. It is built from four spare gates
  at each level by ``flow/common/eco_spares.tcl``, which reconnects them with
  metal and vias only (``make eco2-layout``). Sign-off judges it with
  ``base_layers`` frozen and no cell added, removed, moved or resized.
- New tests: the stage's own reset hold bench (``make reset-hold``), the port
  comparison of release 1.1 and ECO 2 (``make eco2-compare``), and an
  independent review with a proof of the stage (``make review-eco2``), each
  with its bad input.
- The crossing order watches assert that every cleared register reads its
  clear value and that the valid behind every data register is 0 after the
  excused edge (review finding F3).
- ``make cells-origin-grade`` counts every placed cell by origin (review
  finding F4).
- ``make signoff`` builds release 1.1, the grade's spare base and ECO 2, runs
  the sign-off command on six configurations one at a time, and the project
  checks of all three databases beside them.

Verdicts of 1.3
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Verdict
   * - E8, ``mfe_channel_1333_eco2`` and ``mfe_top_1333_eco2``
     - SIGNOFF PASS with ``base_layers``, pins, pin order and outline frozen
       against the base and no cell added, removed, moved or resized; every
       project check passes on ECO 2's databases and rejects its bad input
   * - E8, ``mfe_channel_1333`` and ``mfe_top_1333``
     - SIGNOFF PASS on the spare base, equal to run G5; the spare check and
       every project check pass
   * - E8, ``mfe_channel_eco1`` and ``mfe_top_eco1``
     - SIGNOFF PASS, on a release 1.1 layout equal to E7's, byte for byte
   * - E8R, ``signoff --release``
     - SIGNOFF PASS at all six configurations: channels 30 of 30 drawn and
       15 of 20 control mutants (mutant 94 proved equivalent), tops 28 of 30
       and 19 of 20, lines and branches 100%

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (E8)
     - release 1.2 (G1)
     - release 1.3 (EC2)
   * - setup slack, channel / top / flat
     - +37.1 / +14.6 / +29.4 ps
     - +49.7 / +49.7 / +52.0 ps
   * - hold slack, channel / top / flat
     - +10.1 / +3.7 / +3.8 ps
     - +7.4 / +5.3 / +2.7 ps
   * - SLVT share, channel / top
     - 5.1% / 3.0%
     - 9.1% / 3.2%
   * - hold buffers, channel / top
     - 630 (4.5%) / 1,826 (5.7%)
     - 574 (4.1%) / 2,205 (6.6%)
   * - spare cells, channel / top
     - none
     - 215 (1.5%) / 583 (1.8%)
   * - power in the workload run, channel / top
     - 35.7 / 167.2 mW
     - 35.7 / 167.9 mW
   * - static IR drop, channel / top
     - 0.55% / 0.82%
     - 0.57% / 0.82%

What stays open in 1.3
----------------------

- Review row K4: a reset sampled 12 edges after a start still releases
  ``warn`` and ``logic_reset`` for two edges, in every release. No term of
  the stage's own pipeline can hold ``warn`` there without changing
  ``fab_req_ready``, which release 1.3 keeps as in release 1.1.
- The crossing order watches cannot see a gated clear of a register whose own
  input is already cleared at that edge in zero-delay order
  (``read_valid``); review finding F3's row names it.
- The spares are RVT cells of one size; a fix on a path with little slack
  may need a size that a metal-only change cannot give. The turn loops hold
  no spares.
- Hold slack stays thin by design (+2.7 ps flat at the fast corner), and the
  SRAM macros have typical timing views only, as in 1.2.
- The sign-off mutant runs still cannot see the crossing order watches, as
  in 1.2.


Release 1.2
===========

Release 1.2 adds a second speed grade of release 1.1: the same RTL, function,
outline, pins and macro places, laid out again with ``clk_fold`` at
1.333 GHz (750 ps), clk_half at 1.5 ns and clk_step at 3.0 ns. Release 1.1
at 1.2 GHz stays the first grade and is rebuilt unchanged. One
``make signoff`` from a clean checkout with an empty build folder (run E7)
builds both grades side by side and judges each, and ``signoff --release``
passes on all four configurations (run E7R). The run records *Speed grade
1.333 GHz* and *Crossing order in simulation* hold the figures.

What changed since 1.1
----------------------

- The 1.333 GHz grade (``signoff/mfe_channel_1333.toml``,
  ``signoff/mfe_top_1333.toml``, ``make layout-grade``, hand-off views in
  ``build/handoff_1333/``). SLVT cells are allowed in its repair, and the
  channel's ``scan_in`` budget inside the top is 450 ps in place of 530 ps.
  No RTL change was needed.
- A crossing order check (``make crossing-order``,
  ``make crossing-order-sim``, ``make crossing-order-bad``) lists every
  clk_fold path into clk_half and clk_step with the timer and watches each
  start register in every bench run. Four named exceptions, each with an
  asserted reason, cover every change that the benches reach, and none shows
  at a port.
- Comments that stated the crossing rule wrongly are corrected in the RTL and
  the specification. The netlists of 1.1 are unchanged.
- ``make signoff`` compares the sign-off figures with ``runs/signoff.csv``
  and no longer rewrites it. ``SIGNOFF_RECORD=--record`` renews the record.

Verdicts of 1.2
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Verdict
   * - E7, ``mfe_channel_1333`` and ``mfe_top_1333``
     - SIGNOFF PASS; every project check passes on the grade's databases and
       rejects its bad input
   * - E7, ``mfe_channel_eco1`` and ``mfe_top_eco1``
     - SIGNOFF PASS, on a release 1.1 layout equal to E6's
   * - E7R, ``signoff --release``
     - SIGNOFF PASS at all four configurations

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (E7)
     - 1.2 GHz (release 1.1)
     - 1.333 GHz
   * - setup slack, channel / top / flat
     - +39.7 / +85.4 / +41.0 ps
     - +37.1 / +14.6 / +29.4 ps
   * - hold slack, channel / top / flat
     - +1.1 / +6.3 / +1.4 ps
     - +10.1 / +3.7 / +3.8 ps
   * - SLVT share, channel / top
     - 0.9% / 0.0%
     - 5.1% / 3.0%
   * - power in the workload run, channel / top
     - 32.3 / 151.5 mW
     - 35.7 / 167.2 mW
   * - static IR drop, channel / top
     - 0.49% / 0.74%
     - 0.55% / 0.82%

What stays open in 1.2
----------------------

- The sign-off mutant runs cannot see the crossing order: sign-off counts a
  bound watch as reaching inside the design, so the watches run in the
  project's own simulations only, and control mutant 98 stays a survivor
  there.
- The items open in 1.1 stand unchanged for both grades.

Release 1.1
===========

Release 1.1 is release 1.0.1 with ECO 1 applied to its routed databases. It
is built by one ``make signoff`` from a clean checkout with an empty build
folder (run E6, commit aef5172, 63 minutes on 15 cores), which rebuilds
1.0.1, applies the ECO to both levels and judges the ECO's configurations
(``signoff/mfe_channel_eco1.toml``, ``signoff/mfe_top_eco1.toml``). It passes
the release bars at both levels on that build (run E6R). The run record *Release 1.1
from a clean checkout* holds the figures and excerpts.

What changed since 1.0.1
------------------------

- ECO 1 (``eco/01_reset_align.patch``) changes the reset and align stage of
  the top and of each channel, and adds no register. ``rst_n`` and an
  out-of-phase align sampled at the same edge now give the reset's counts at
  the channel's ports, where ``read_valid`` stayed 1 at L+5 and L+6; and from
  any start state,
  the all-ones state included, ``fab_req_ready`` and ``fab_rsp_valid`` fall
  by L+3 or L+4 and no request beat reaches logic in reset. The frozen RTL
  stays as it is, and the patch is applied to a copy (``make eco-rtl``).
- The ECO is a scripted stage on the routed databases of 1.0.1
  (``make eco-layout``): 18 cells added and 10 removed at the channel, 14 and
  10 at the top, the ``restart`` flop kept in place under its new name, no
  cell resized or moved, 50 and 32 nets rerouted, and no DRC or antenna
  violation. The targets are in *Martinique-MFE specification*, section
  *ECO 1 targets*.
- The hand-off views come from the ECO's databases
  (``build/handoff_eco1/``, *Martinique-MFE integration*, section
  *Hand-off views*). Ports, pin order, outline and abstracts are unchanged.
- Both former misses run in the ECO configurations' benches; both reset
  runs also place a second reset or an align at the end of a recovery.
- Continuous integration runs ``make misses`` and the ECO's benches.

Verdicts of 1.1
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Verdict
   * - E6, ``mfe_channel_eco1`` and ``mfe_top_eco1``
     - SIGNOFF PASS (29 and 30 checks, frozen and goals among them); every
       project check passes on the ECO's databases and rejects its bad
       input
   * - E6R, ``signoff --release``, ``mfe_channel_eco1``
     - SIGNOFF PASS (30 checks): mutants 30 of 30 drawn, 15 of 20 control;
       coverage 100% of lines and branches
   * - E6R, ``signoff --release``, ``mfe_top_eco1``
     - SIGNOFF PASS (31 checks, levels on the channel's run in E6): mutants
       28 of 30 drawn, 19 of 20 control

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (E6)
     - ``mfe_channel``
     - ``mfe_top``
   * - setup slack, slow corner (1.0.1)
     - +39.7 ps (+41.3 ps)
     - +85.4 ps (+126.3 ps); +41.0 ps flat
   * - hold slack, every mode and corner
     - +1.1 ps
     - +6.3 ps; +1.4 ps flat
   * - power in the workload run
     - 32.3 mW
     - 151.5 mW
   * - static IR drop
     - 0.49%
     - 0.74%

The top's slow-corner setup falls by 40.9 ps on the new path into the step
divider's register, which keeps 85.4 ps.

What stays open in 1.1
----------------------

- Review finding E2 of *Martinique-MFE design review*: a reset or an
  out-of-phase align sampled 8 to 11 edges after a restart lets
  ``logic_reset``, and at 8 or 9 edges ``warn`` too, fall for two or three
  edges before the later trigger reaches them. The reset runs of both
  benches show the ports within the interface's counts there, on the frozen
  and the patched RTL. It is not fixed.
- The channel's control mutants stand at or one above their bar: 15 of 20
  in E6 and E6R, 14 of 20 in E5. Mutant 94 (a hold count bit inverted) is
  equivalent. Where its proof finishes in time, as in E6, it is replaced by a
  mutant that the benches catch, and where it does not, as in E5, it counts
  as a survivor. The other five survivors are those of release
  1.0.1.
- The items of 1.0 below that concern the SRAM views, the channel's timing
  view, the DRC deck and the thin hold slack stand unchanged.

Release 1.0.1
=============

Release 1.0.1 is commit 119315c. It has the layout of release 1.0, built
again by one ``make signoff`` from a clean checkout with an empty build
folder (run E4, 51 minutes on 15 cores), and passes the release bars at both
levels on that build (run E4R).

What changed since 1.0
----------------------

- The channel's own testbench (``tb/mfe_channel_tb.sv``) is the design bench
  of ``mfe_channel``, so that the hardened channel is released on its own
  bench. The top's bench still tests the channel in place.
- The channel bench has a full-rate workload run (8 operations a step,
  every bank busy), which gives the channel's power and its figures
  (8 operations per step, read latency 2 steps), and a forward run. It
  requires the result outputs to be 0 between results, and a queue pop that
  replaced the last offered bundle is mended.
- The top's bench checks that no request beat is taken with
  ``fab_req_ready`` 1 after L+4 inside a reset.
- No change to the RTL, the constraints or the layout.

Verdicts of 1.0.1
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Verdict
   * - E4, ``mfe_channel`` and ``mfe_top``
     - SIGNOFF PASS (28 and 29 checks); every project check passes and
       rejects its bad input
   * - E4R, ``signoff --release``, ``mfe_channel``
     - SIGNOFF PASS (29 checks): mutants 30 of 30 drawn, 14 of 20 control,
       on the channel's own bench; coverage 100% of lines and branches
   * - E4R, ``signoff --release``, ``mfe_top``
     - SIGNOFF PASS (30 checks, levels included)

Power in E4 is 32.3 mW for the channel, from its own workload run, and
151.5 mW for the top, from the top's workload run with each channel copy
counted by the channel's run (release 1.0: 32.1 mW from the top's workload on
channel 0, and 150.8 mW). Slack, area and cells are those of release 1.0.

What stays open in 1.0.1
------------------------

- The control mutants stand exactly at their bar (14 of 20). The six
  survivors change only the SRAM's pins, reads that no result uses, or a
  clear that the reset already makes; the input sequences tried are in the
  run record *Channel bench as the design bench*.
- The two bench cases that fail against the frozen RTL are unchanged. The
  top's start case shows at the top's ports: from the all-ones state,
  ``fab_req_ready`` and ``fab_rsp_valid`` fall at L+5 instead of L+3 or L+4,
  and a beat held on the link at power-up is taken into logic already in
  reset and dropped. Hold ``fab_req_valid`` low until ``rst_n`` has been
  sampled (*Martinique-MFE interface*, section *Reset and align*). ECO 1
  fixes both cases.
- A reset or out-of-phase align 10 or 11 edges after the previous start lets
  ``logic_reset`` fall for two or three edges while ``warn`` stays 1 (review
  finding E2 of *Martinique-MFE design review*). No effect at the ports was
  found; it is open in every release.

Release 1.0
===========

Release 1.0 of the memory folding engine is built from commit cbc6e63. Its
layout comes from one ``make signoff`` from a clean checkout (run E3, commit
251dad0, whose layout scripts are those of cbc6e63), and its hand-off views
from ``make handoff`` at cbc6e63 on that build (run H1). It contains the block
``mfe_top`` with four placed copies of the hardened partition
``mfe_channel`` and 18 SRAMs, closed at 1.2 GHz at the slow corner of ASAP7
(SS, 0.63 V, 100 C).

Contents
--------

``make handoff`` writes every view of both levels into ``build/handoff/``:
GDS, LEF, Liberty at the slow, typical and fast corners, the routed netlist,
SPEF, stand-alone SDC for the func and shift modes, and the pin order. The
views are described in *Martinique-MFE integration*, section *Hand-off
views*, and the ports in *Martinique-MFE interface*.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Verdict
   * - sign-off, ``mfe_channel``
     - SIGNOFF PASS (28 checks, lock and levels included)
   * - sign-off, ``mfe_top``
     - SIGNOFF PASS (29 checks)
   * - release bars, ``mfe_channel``
     - SIGNOFF FAIL: mutants, 13 of 20 control mutants caught (65%, at
       least 70%); the other 28 checks pass
   * - release bars, ``mfe_top``
     - SIGNOFF FAIL: levels, because the channel's release verdict fails; the
       other 29 checks pass, mutants among them
   * - project checks
     - every check passes: divider phases, exceptions, scan shift through all
       24 chains, four-state reset, layout targets, flat timing in both modes
       and corners, the hand-off files alone in the timer and the pin-order
       tables; each rejects its bad input (the hand-off check after commit
       cbc6e63, run H1)

Figures
-------

All from run E3 and its flat check F6.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``mfe_channel``
     - ``mfe_top``
   * - setup slack, slow corner
     - +41.3 ps
     - +126.3 ps (+42.6 ps flat)
   * - hold slack, every mode and corner
     - +1.1 ps
     - +6.3 ps (+1.4 ps flat)
   * - die
     - 102.276 x 90.18 um
     - 427.68 x 145.8 um
   * - synthesized cells
     - 12,645
     - 18,874 (69,425 over all levels)
   * - placed standard cells, of them hold buffers
     - 14,588, 533
     - 33,601, 2,466
   * - power in the workload run
     - 32.1 mW
     - 150.8 mW
   * - static IR drop
     - 0.49% (2% allowed)
     - 0.74% (1% allowed)
   * - worst skew, func / shift
     - \-
     - 56.9 ps / 47.1 ps flat
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants killed (control mutants)
     - 100% (70%)
     - 93.3% (95%)

What was not checked, and what stays open
-----------------------------------------

- **The release bars are not met.** At a release the channel's mutants count
  only the top's bench, which catches 13 of the 20 control mutants drawn.
  The survivors make no difference at the top's pins in functional mode: the
  write enable of a slot stuck at 1 (twice, a read then writes back the word
  it read), a pair-1 slot valid stuck at 1 (its extra read reaches no
  result), the pair-0 forward stuck at 0 (the memory already holds the word),
  a hold counter bit inverted below its compare, and two clears by the
  channel's ``logic_reset`` that the top's own reset already makes. The
  channel's own bench catches two of them, and it counts outside a release
  (75% there). Catching the rest needs checks inside the channel that the
  top's bench, which also runs on the netlists, cannot make.
- Both SRAM macros have a typical timing view only. Sign-off derates them
  by 10% and marks every path through them as an estimate.
- The channel's timing view gives its latest register as its clock tree
  path. The top is balanced against the real arrival by two buffers ahead of
  each channel's clock pin, and timing the top by the views differs from flat
  timing by a few ps (*Martinique-MFE integration*, section *Views against
  flat timing*).
- Two bench cases fail against the frozen RTL and are listed misses, not
  part of the sign-off lists: ``rst_n`` and an out-of-phase align at the same
  edge in the channel, and reset and align at the first edge from the
  all-ones state at the top (*Martinique-MFE specification*, section
  *Verification plan*).
- The ASAP7 kit has no sign-off DRC deck beyond the flow's, and the layout
  check runs what sign-off runs. No metal fill, power domains or functional
  ECOs were used.
- Hold slack is thin by design, as hold repair pads only the ends that miss
  a measured margin.

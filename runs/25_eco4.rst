ECO 4: the stage-1 reset hold and the room assertions in shift
===============================================================

The top bench's reset test was restored to what *Martinique-MFE interface*,
section *Reset and align*, requires: a reset sampled before the logic has left
reset from an earlier start (R+12 or E+12) only extends the reset window, so
``fab_req_ready`` stays 0 until the later reset's own counts open the link,
and the scan case holds a first beat on the link through the whole shift.
``+test=reset``, with and without ``+power_up``, fails on the RTL of every
release up to 1.5 on two faults. ECO 4 mends both, and releases 1.1.1, 1.3.1
and 1.5.1 carry it on the routed databases of releases 1.1, 1.3 and 1.5.

The faults
----------

At the odd-phase edge R+13 the hold count of the earlier start has run out,
while the later reset is only in the stage-1 register (``rst_n_in``). Neither
``trigger`` nor ``trigger_third`` is set yet, so ``logic_reset`` and ``warn``
fall, ``fab_req_ready`` rises at R+14 and a first beat is taken at R+16 and
discarded. ECO 2's hold term covers a trigger 10 or 11 edges after a start,
not 12 (review row K4). The simulator shows it in the restored bench::

   BENCH FAIL reset edge 2256 (1881000): fab_req_ready 1 during reset (window from 2241)
   BENCH FAIL reset edge 2258 (1882000): transfer accepted while the block is in reset

In shift every divided clock is ``clk_fold``, so the fabric port counts beats
at every edge, and its room assertion (``in_flight <= 5``), disabled by
``logic_reset`` alone, fails within a few shift edges::

   ERROR: build/eco3/rtl/mfe_fabric_port.sv:374: [ProcAssertFail] concurrent assertion failed

The patch
---------

``eco/04_reset_sample_hold.patch`` applies after ECO 2 (and ECO 3) and adds
the stage-1 sample to ECO 2's hold term::

   logic_reset_hold = logic_reset & (~rst_n_in | trigger | trigger_third)

``eco/04_reset_sample_hold_on_eco1.patch`` gives release 1.1's stage, which
has no ECO 2 term, ``logic_reset & ~rst_n_in``. ``warn_next`` contains the
next state of ``logic_reset``, so both stay set until the later reset's counts
take over. Both patches disable the two room assertions while ``scan_en`` is
1 and from leaving shift until ``logic_reset`` has acted, through a flag that
only the assertions read. ``make eco4-rtl`` writes the copies of releases
1.1.1 (``build/eco4_r11``), 1.3.1 (``build/eco4_r13``) and 1.5.1
(``build/eco4_r15``). On each, the top bench's ``+test=reset`` passes with
and without ``+power_up``, from random starts and from all ones.

The project's own checks moved with the patch:

- ``make reset-hold`` runs gaps of 8 to 12 edges: 1,404 cases pass on
  releases 1.3.1 and 1.5.1; release 1.1.1 fails on ``logic_reset`` alone (its
  E2 stays open), and release 1.3 fails on ``warn`` at 12 edges alone.
- ``make eco2-compare`` and ``make eco3-compare`` take release 1.1.1 as their
  reference: 5 seeds of 100,000 edges at each level, no output differs. The
  old bad input, which held ``warn`` on the stage-1 ``rst_n``, is what ECO 4
  does and no longer differs; ``eco2-compare-bad`` now holds ``warn`` on a
  stage-1 align (186 edges differ at ``fab_req_ready``) and also compares
  unmended release 1.1 with release 1.1.1 (64 edges differ at
  ``fab_req_ready``, several after a reset at R+12).
- ``make review-eco2`` judges release 1.3.1 against release 1.1.1 (rows K1
  to K5 and L1 to L2 of *Martinique-MFE design review*), and its bad inputs
  are release 1.1.1 under review, release 1.3 under review, and a hold that
  also reads a stage-1 align.
- ``make misses`` runs the frozen RTL's two misses on releases 1.3.1 and
  1.5.1, and ``make misses-bad`` sees the restored reset test fail on release
  1.5's RTL, at R+12 and in the shift.
- The crossing order checks run on releases 1.1.1 and 1.3.1, and on the
  frozen RTL with its reset test as a listed miss. CI's bench, coverage and
  mutant runs judge release 1.3.1, and the gate watch release 1.5.1.

Layout
------

Releases 1.3 and 1.5 hold spare cells, so ECO 4 is built there from spares
by a change of metal and vias only (``eco/04_reset_sample_hold.spares``). On
release 1.3 it starts from ECO 2's databases (``ECO_BASE=_eco2``). The term
goes onto the D net of ``logic_reset`` as it stands, because outside the
odd-phase enable it only ORs the register into itself. ``warn`` must not take
it outside the enable, so it takes the term only where the new D of
``logic_reset`` rises above the old one, which at odd edges equals the
patch's next state of ``warn``.

.. list-table::
   :header-rows: 1
   :widths: 10 42 24 24

   * - Run
     - Plan
     - Channel, slow corner setup
     - Top, slow corner setup
   * - EC4-1
     - NOR2 of ``logic_reset`` and the stage's ``rst_n``, two AO21 onto the
       D nets, one INV for the ``warn`` part
     - -82.5 ps, 2 ends
     - -64.6 ps, 2 ends
   * - EC4-2
     - an INV of ``rst_n`` into the A2 input of each AO21, so the port's
       path passes two gates
     - -52.0 ps, 2 ends
     - -35.6 ps, 2 ends
   * - EC4-3
     - as EC4-2, with ``rst_n`` taken ahead of the hold buffer on its way to
       ``rst_n_second``
     - +18.8 ps
     - +43.1 ps (unchanged)

Every shortfall was the channel's ``rst_n``: it arrives 420 ps into the cycle
and passes a hold buffer (HB2xp67, 106 ps at the slow corner, slew 115 ps) on
its way to ``rst_n_second``, and the new term started behind it. The top
missed at its channel pins for the same reason, through the channel's view::

   420.00  626.61 v input external delay
   105.76  773.03 v hold1822/Y (HB2xp67_ASAP7_75t_R)
    91.61  864.65 ^ spare_reset_align_1_nor2_1/Y (NOR2x1_ASAP7_75t_R)
    89.81  954.46 ^ spare_reset_align_0_ao21_0/Y (AO21x1_ASAP7_75t_R)
                                -82.47   slack (VIOLATED)

The plan's ``before_hold`` reference steps back over the hold buffer that
repair put nearest the register. At the fast corner that buffer gave the path
43 ps of its 85 ps hold slack, so the path keeps about 40 ps without it.
Release 1.5's channel reaches ``rst_n_second`` through an HB3xp67 and then a
BUFx2 that hold repair added. In EC4-6 the plan stepped back over HB cells
only, so it stopped at the BUFx2: the channel closed at +5.3 ps, and less the
crosstalk loss its setup at ``warn`` was -36.0 ps. EC4-7 steps back over the
BUFx2 and routes the new nets at the quiet spacing that release 1.5 gives its
resets: +21.6 ps, and -20.6 ps less the loss, of which 26 ps falls on the
spare AO21's net to ``warn``. Stepping back over both buffers would leave the
path about 1 ps of hold at the fast corner. The worst reset net's glitch fell
from 0.242 to 0.155 of VDD with the spacing. Every gate came from a spare
group of the reset stage or its neighbours, within 20 um of the registers.

Release 1.1 has no spares, so ECO 4 transplants the synthesized cones of
``logic_reset`` and ``warn`` onto ECO 1's databases (``ECO_BASE=_eco1``),
with every other cell locked: 13 cells added and 7 removed in the channel, 9
and 4 at the top, none moved. Its first sign-off failed the port-buffer check
at the channel, because the transplant wired the cone's ``rst_n`` to the port
net itself; a cone's input port is now taken behind its port buffer.

Sign-off
--------

Run SO4 is the development sign-off of the six configurations, each a whole
run with ``--record`` on this build, one or two at a time; runs E12 and E12R
below repeat them from a clean checkout. The channel comes first at each
release, since the top's levels check reads its verdict.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 14 28

   * - Configuration
     - Setup, slow
     - Hold, worst
     - Power, TT
     - Cells added, removed
     - Verdict
   * - ``mfe_channel_eco4``
     - +39.1 ps
     - +1.0 ps
     - 32.31 mW
     - 13, 7
     - PASS (control mutants 14 of 20)
   * - ``mfe_top_eco4``
     - +61.3 ps
     - +6.0 ps
     - 151.55 mW
     - 9, 4
     - PASS (control 19 of 20)
   * - ``mfe_channel_1333_eco4``
     - +36.2 ps
     - +7.4 ps
     - 35.73 mW
     - 0, 0
     - PASS (control 14 of 20)
   * - ``mfe_top_1333_eco4``
     - +49.7 ps
     - +5.3 ps
     - 167.91 mW
     - 0, 0
     - PASS (control 19 of 20)
   * - ``mfe_channel_1333_si_eco4``
     - +26.8 ps
     - +8.7 ps
     - 32.75 mW
     - 0, 0
     - OPEN (control 13 of 20, a tool row)
   * - ``mfe_top_1333_si_eco4``
     - +85.1 ps
     - +8.8 ps
     - 151.53 mW
     - 0, 0
     - OPEN (cell area goal; levels follow the channel)

Against releases 1.1, 1.3 and 1.5 (run E11) setup moved from +39.7 to +39.1
ps in release 1.1.1's channel, from +85.4 to +61.3 ps at its top, from +49.7
to +36.2 ps in release 1.3.1's channel, from +65.5 to +26.8 ps in release
1.5.1's channel and from +84.7 to +85.1 ps at its top; hold and power stayed
within 0.1 ps and 0.01 mW. The top of release 1.1.1 now has its worst path from
``rst_n_first`` to a channel's ``rst_n``, whose timing view carries the new
cone behind the port buffer::

   Startpoint: rst_n_first$_DFF_P_
   Endpoint: u_channel_3 (rising edge-triggered flip-flop clocked by clk_fold)
                                           0.0613   slack (MET)

Release 1.3.1's channel has its worst path from the divider's phase into the
new AO21 ahead of ``warn``, a spare 20 um from the register.

The first whole run of ``mfe_channel_1333_si_eco4`` caught 13 of its 20
control mutants against a bar of 14, with the machine loaded by two more runs
and CI, and so did the second on a quiet machine. Survivor 96 inverts bit 0
of ``hold_count`` where the count stays at 0, so the count steps between 0
and 1, which the stage reads only as ``hold_count > 1``: it changes no
output. On release 1.5's RTL the check's proof settled it as equivalent at
16.2 s of its 20 s (run MT1); with ECO 4's term in the same stage its proof
stops at the conflict limit::

   No output failed in 5 frames.  Time =     0.68 sec
   Reached local conflict limit (500).

The locked channel bench cannot catch a mutant that changes no output, so the
count stands in ``signoff/pending`` with a reason that starts with 'tool:',
and ``make hold-count-proof`` stands in for the proof: the stage and the
mutant are equal at every output from any shared start state and every input
and phase sequence (k-induction at depth 20). ``make hold-count-proof-bad``
sees it fail at step 3 on a mutant that ends the hold early.

Crosstalk
---------

``make xtalk-releases`` and ``make xtalk-si`` measure the six sign-off
folders as for releases 1.1 to 1.5 (*Martinique-MFE specification*, section
*Crosstalk targets*). Releases 1.1.1 and 1.3.1 are reported; release 1.5.1
is judged against ``runs/xtalk_misses.txt``.

.. list-table::
   :header-rows: 1
   :widths: 16 30 28 26

   * - Release
     - setup less loss, slow corner (channel / top)
     - worst hold less loss (channel / top)
     - quiet nets over 0.25 of VDD (channel / top)
   * - 1.1.1
     - -129.1 / -156.5 ps (1.1: -122.8 / -112.9)
     - -30.0 / -11.3 ps
     - 34 / 293
   * - 1.3.1
     - -213.1 / -203.8 ps (1.3: -78.0 / -203.8)
     - -8.1 / -1.8 ps
     - 20 / 310
   * - 1.5.1
     - -20.6 / -18.0 ps (1.5: +9.3 / -13.1)
     - +3.4 / +5.7 ps
     - 2 / 25 (1.5: 2 / 29)

Release 1.3.1's channel has its worst end at ``warn``'s D behind the spare
cells (-213.1 ps, against -78.0 ps elsewhere in release 1.3), and the tops of
releases 1.1.1 and 1.5.1 at the channels' ``rst_n`` pins, whose views ask the
reset net from the top's stage-1 register to arrive earlier. Release 1.1.1's
channel keeps its worst end at an output (``read_data[1]``). In release 1.5.1 the channel's
worst end loses 47 ps, 26 ps of it on the spare AO21's net to ``warn``::

   setup  u_reset_align.warn$_DFFE_PP_/D  hold4667/Y                     net4117               0.100560  0.095286
   setup  u_reset_align.warn$_DFFE_PP_/D  spare_reset_align_0_inv_0/Y    eco4_warn_sample_low  0.037320  0.028250
   setup  u_reset_align.warn$_DFFE_PP_/D  spare_fold_sequencer_1_ao21_0/Y eco4_warn_next       0.065222  0.039669

The top's quiet nets over the bound fell from 29 to 25: one reset net, one
tick net and one clock-gate enable fewer, and one net in two groups counted
once. Each miss stands with its reason in ``runs/xtalk_misses.txt``.

Clean checkout (runs E12 and CI19)
----------------------------------

Run E12 is ``make signoff`` at commit 37116b5 from a clean checkout with an
empty build folder, on 15 cores. Its two layout lanes, release 1.1 with ECO 1
and ECO 4 then release 1.5 with ECO 4, beside the grade's base with ECO 2 and
ECO 4, finished after 3,097 s, and every ECO 4 database (DEF and GDS of both
levels of the three releases) equals the development build's byte for byte,
and its six sign-off runs repeat SO4's figures, each passing its record
check. The whole run took 8,845 s and exits 1, because one project check
fails as stated below::

   SIGNOFF PASS mfe_channel_eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mfe_top_eco4: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mfe_channel_1333_eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mfe_top_1333_eco4: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF OPEN mfe_channel_1333_si_eco4 (not signed off): 29 passed; open: mutants; ...
   SIGNOFF OPEN mfe_top_1333_si_eco4 (not signed off): 29 passed; open: levels, goals; ...
   signoff: 8845 s, exit 1

Of the project checks, 63 pass in the three check lanes and reject their bad
inputs, and release 1.5.1's ``checks-eco4-r15`` fails on the hold buffer share
(10.3% and 15.1%), as release 1.5's did. Its flat check passes with clk_half's
skew at 99.6 ps (99.5 ps in release 1.5). The crosstalk judge holds release
1.5.1 open on its 10 listed misses. ``signoff run --release`` was not run on
these releases.

Run CI19 is ``make ci`` at the same commit in a fresh clone with an empty
HOME, beside E12's layouts: 38 steps passed in 1,437 s.

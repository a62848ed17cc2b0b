Release 1.1 from a clean checkout
=================================

Run E6 is ``make signoff`` at commit aef5172, in a fresh clone with
``build/`` an empty folder, on 15 cores. It rebuilds release 1.0.1, applies
ECO 1 (``eco/01_reset_align.patch``) to both routed databases, writes the
hand-off views from the ECO's databases, runs sign-off on both ECO
configurations and runs every project check on the ECO's databases. It took
3,779 s and exited 0. Run E6R is ``signoff run signoff/NAME_eco1.toml
--release`` at both levels on E6's build, each into a folder of its own.

Run E5 was the same ``make signoff`` at commit c5de5db: it exited 0 after
3,840 s with the same verdicts and figures as E6, except the channel's
control mutants: 14 of 20 in E5 and 15 of 20 in E6. Mutant 94 (a hold count
bit inverted in the reset and align stage) is equivalent. E6's proof finished
and replaced it by control 110, which the stress run caught, while E5's proof
ran out of time and left 94 a survivor (corrected record, see
``runs/13_channel_bench.rst``). Its
release run E5R passed
at the channel and failed at the top, because ``make picture-eco`` was run on
E5's build while E5R ran: the picture target, run on the view folder, started
the layout's route and finish stages there and wrote through its links over
both ECO databases, so that E5R's top read the release's layout (setup
+126.3 ps, equivalence and frozen failing against the patched netlist).
Commit aef5172 makes the picture read the ECO's GDS directly, and E6 and E6R
ran on a build that nothing else touched.

The patch
---------

The patch changes only the reset and align stage (``mfe_reset_align``) and
adds no register. The release's ``restart`` flop becomes ``restart_fourth``,
and ``restart`` is that flop gated by the third ``rst_n`` stage, so that a
restart whose cause is followed by a low ``rst_n`` sample is dropped; the
third restart stage samples an align or a release only while the second
``rst_n`` stage is high. The hold count still starts on a dropped restart, so
``logic_reset`` stays set until the later reset's trigger arrives.

The ECO stage
-------------

``make eco-layout`` synthesizes the patched RTL, pairs the registers of the
release's routed netlist and the new netlist by name, and compares every
register's next state. The changed registers' fan-in cones are copied into
the release's final database, the dead gates are removed, only the new cells
are placed with every other cell locked, the touched nets are routed again,
and the release's finish stage fills and writes the database, netlist,
parasitics and GDS. The cone check then compares every register of the ECO
netlist with the patched synthesis. E6's ECO stage repeats run EC1 exactly.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (E6, the router's reports)
     - ``mfe_channel``
     - ``mfe_top``
   * - registers with a changed next state
     - 6 (``logic_reset``, ``warn``, ``restart_third``, divider
       ``phase[1:0]``, ``half_q``)
     - 7 (the channel's six and ``step_q``)
   * - cells added, removed (cone)
     - 18, 10
     - 14, 10
   * - flop renamed in place
     - 1 (``restart`` to ``restart_fourth``)
     - 1
   * - cells resized, moved
     - 0, 0
     - 0, 0
   * - nets rerouted, reconnected, removed
     - 50, 21, 10
     - 32, 21, 10
   * - fill cells added, removed
     - 38, 54
     - 16, 25
   * - DRC and antenna violations after routing
     - 0, 0
     - 0, 0
   * - run time (plan, transplant and route, final)
     - 6 s, 9 s, 1 s
     - 11 s, 19 s, 6 s

Nothing failed on the way in E6. On the way to EC1, the first sign-off of
the channel's configuration failed only its placement hold, on the ten dead
cone gates and the renamed flop; they are named in the configurations'
exceptions with their reason (run record *ECO 1 on the routed release*).

Slack before and after
----------------------

Sign-off's worst slack in ps per mode and corner: before is the release's
layout (run E4, which E5 and E6 rebuild byte for byte), after is the ECO's (E6).

.. list-table::
   :header-rows: 1
   :widths: 22 10 17 17 17 17

   * - Level, mode
     - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - channel, func
     - SS
     - +41.3
     - +39.7
     - +25.5
     - +24.5
   * - channel, func
     - TT
     - +117.2
     - +117.6
     - +16.2
     - +15.6
   * - channel, func
     - FF
     - +151.6
     - +151.9
     - +7.0
     - +7.0
   * - channel, shift
     - SS, TT, FF
     - +6114.3, +6212.9, +6270.8
     - unchanged
     - +11.4, +5.8, +1.1
     - unchanged
   * - top, func
     - SS
     - +126.3
     - +85.4
     - +9.3
     - +9.3
   * - top, func
     - TT
     - +248.7
     - +251.6
     - +8.1
     - +8.2
   * - top, func
     - FF
     - +301.4
     - +301.4
     - +6.4
     - +6.4
   * - top, shift
     - SS, TT, FF
     - +6140.0, +6312.2, +6411.5
     - unchanged
     - +10.0, +8.3, +6.3
     - unchanged

The top's slow setup falls by 40.9 ps on the new path into the step
divider's ``step_q`` through the gated restart, which still has 85.4 ps. Flat
timing of the ECO's top with its four channels (``make check-flat-eco``)
gives setup +41.0 ps and hold +6.0 ps in func at the slow corner, hold
+1.4 ps in func and +1.9 ps in shift at the fast corner, skew 47.1 ps
(clk_fold), 57.8 ps (clk_half) and 47.1 ps (clk_scan), and 72.2 ps at the
ends of the worst crossing, every figure within its limit (release 1.0.1:
+42.6 ps, +1.4 ps, 56.9 ps and 71.4 ps).

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Verdict
   * - E6, ``mfe_channel_eco1``
     - SIGNOFF PASS, 29 passed (frozen and goals among them)
   * - E6, ``mfe_top_eco1``
     - SIGNOFF PASS, 30 passed (levels on the channel's ECO run)
   * - E6, project checks on the ECO's databases
     - check-dividers, check-exceptions, check-scan, check-xprop (patched
       RTL and netlists), check-targets, check-flat (four sessions),
       handoff-check and pin-tables-check PASS; each bad input rejected, the
       cone check's included
   * - E6R, ``mfe_channel_eco1`` at a release
     - SIGNOFF PASS, 30 passed (record included): mutants 30 of 30 drawn,
       15 of 20 control
   * - E6R, ``mfe_top_eco1`` at a release
     - SIGNOFF PASS, 31 passed (levels on the channel's run in E6, record
       included): mutants 28 of 30 drawn, 19 of 20 control

The goals of both configurations hold the targets of the specification's
section *ECO 1 targets*: 19 and 15 cells added (each counting the renamed
flop), 11 removed, 0 resized and 0 moved, against bounds of 19 and 15, 11
and 11, and 0. The ``[frozen]`` tables find pins, pin order, outline and
every unchanged cell's place as in the release's routed database. Both
former misses run in the ECO configurations' benches (the channel's
``+test=together +seed=8 +scan=0``, the top's ``+test=reset +power_up``),
which sign-off runs on the patched RTL and on the ECO netlists from three
random starts and from all ones.

Excerpt of E6 at the channel::

   PASS  placement    4 of 4 items passed, 33 s
   PASS  frozen       5 of 5 items passed, 71 s
           note: placement: frozen.except allows 11 changes
   PASS  slack        36 of 36 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 103 s
   PASS  bench        13 of 13 items passed, 188 s
   PASS  gatesim      20 of 20 items passed, 320 s
   PASS  mutants      2 of 2 items passed, 387 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS mfe_channel_eco1: 29 passed; not applicable: antenna,
     rebuilt, levels, faults, record

and at the top::

   PASS  placement    4 of 4 items passed, 103 s
   PASS  equiv        6 of 6 items passed, 104 s
   PASS  slack        36 of 36 items passed, 125 s
   PASS  frozen       5 of 5 items passed, 139 s
           note: placement: frozen.except allows 11 changes
   PASS  bench        15 of 15 items passed, 217 s
   PASS  gatesim      24 of 24 items passed, 302 s
   PASS  mutants      2 of 2 items passed, 675 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS mfe_top_eco1: 30 passed; not applicable: antenna, rebuilt,
     faults, record

Excerpt of E6R at the top::

   PASS  equiv        6 of 6 items passed, 113 s
   PASS  frozen       5 of 5 items passed, 126 s
   PASS  bench        15 of 15 items passed, 148 s
   PASS  gatesim      24 of 24 items passed, 273 s
   PASS  mutants      2 of 2 items passed, 604 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mfe_top_eco1: 31 passed; not applicable: antenna, rebuilt,
     faults

E6R took 358 s at the channel and 828 s at the top.

Before and after in the benches
-------------------------------

The same benches were run in the simulator on the frozen RTL and on the
patched copy at commit 368a8fb:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Run
     - Frozen RTL
     - Patched RTL
   * - channel ``+test=together +seed=8 +scan=0``
     - FAIL, ``read_valid`` 1 at two edges where the interface keeps it 0
     - pass
   * - top ``+test=reset +power_up`` from all ones
     - FAIL, ``fab_req_ready`` and ``fab_rsp_valid`` 1 at L+5 and a beat
       taken into reset
     - pass
   * - every other run of both design benches (sign-off's bench check)
     - pass
     - pass

Both reset runs now also place a second reset or an align at the end of a
recovery (review finding E2); they pass on both copies of the RTL.

ECO 2 from spare cells
======================

ECO 2 fixes review finding E2 (*Martinique-MFE design review*, section
*ECO 1*) on the 1.333 GHz grade's spare base (run G5) as a change of metal and
vias only. Run EC2 is ``make eco2-layout`` on G5's build, then
``make check-spares-eco2`` and sign-off of ``signoff/mfe_channel_1333_eco2.toml``
and ``signoff/mfe_top_1333_eco2.toml``, with every project check of the ECO's
databases. Run E8 rebuilds it from a clean checkout.

The patch
---------

``eco/02_reset_hold.patch`` applies to ECO 1's patched copy of the RTL
(``make eco2-rtl`` writes ``build/eco2/rtl``). It adds one term to the next
value of ``logic_reset`` in ``mfe_reset_align``::

   logic_reset_hold = logic_reset & (trigger | trigger_third)
   logic_reset_next = trigger_fourth | restart_fourth | (hold_count > 1) | logic_reset_hold

``warn_next`` already holds both triggers, so ``warn`` keeps release 1.1's
value at every edge. The patch adds no register. Its tests:

- ``make reset-hold`` runs the stage's own bench (1,188 cases: a start, then a
  reset or out-of-phase align 8 to 11 edges later, from all zeros, all ones
  and random states, at each phase). It fails on ECO 1's RTL in 648 cases,
  all at 10 and 11 edges and all on ``logic_reset``, and passes on ECO 2's.
- ``make eco2-compare`` runs release 1.1 and ECO 2 side by side at both
  levels, 5 seeds of 100,000 edges each with resets and aligns at every gap
  from 0 to 40 edges, and compares every output at every edge: no output
  differs, while ``logic_reset`` differs at 138 to 174 edges a run.
  ``make eco2-compare-bad`` shows it failing on a patch that also holds
  ``warn`` (64 edges on ``fab_req_ready``).
- ``make review-eco2`` is the independent review (rows K1 to K5): E2's
  sequences at the stage, a proof of the stage pair, and port comparisons at
  both levels. Row K4 stays open: a reset 12 edges after a start still
  releases ``warn`` for two edges in every release.
- The locked benches pass on ECO 2's RTL and on its netlists at both levels,
  in the sign-off runs below (bench and gatesim).

The stage
---------

``flow/common/eco_spares.tcl`` reads the grade's routed database and a plan
in spare gates (``eco/02_reset_hold.spares``), which builds the patch as

::

   D(logic_reset) = D(release 1.1) | logic_reset & trigger | logic_reset & trigger_third

from two inverters (``logic_reset`` and ``trigger_third`` from their
registers' QN) and two AO21 gates. ``trigger`` is the D net of
``trigger_third``. Outside the odd-phase enable the register's D is its own
output, so the term then ORs the register into itself. Each gate takes the
nearest free spare of its kind to the stage's registers, its inputs move from
the group's tie net to the plan's nets, its output gets a net of its own, and
the register's D moves to the last gate. ``dont_touch`` is lifted for the
edit and set again. The touched nets lose their wires, the router connects
them again, and the stage stops if any cell was added, removed, moved or
resized. Fill stays as it is.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - EC2
     - Channel
     - Top
   * - spares used, of those present
     - 4 of 195 gates: 2 of 45 inverters, 2 of 15 AO21
     - 4 of 507 gates: 2 of 117 inverters, 2 of 39 AO21
   * - cells used
     - ``spare_reset_align_1_inv_2``, ``spare_reset_align_1_inv_0``,
       ``spare_reset_align_1_ao21_0`` (1.9 to 3.1 um from the stage's
       registers) and ``spare_grid_0_3_ao21_0`` (17.8 um), the nearest free
       AO21 once the stage's groups had given theirs
     - ``spare_reset_align_2_inv_1``, ``spare_reset_align_2_inv_2``,
       ``spare_reset_align_2_ao21_0`` and ``spare_reset_align_1_ao21_0``
       (0.9 to 2.5 um)
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - fill cells changed
     - 0
     - 0
   * - nets routed again (stage; sign-off's count with the neighbours the
       router moved)
     - 10; 12
     - 10; 11
   * - layers and vias changed
     - M2 to M6, V1 to V5
     - M2 to M5, V1 to V4
   * - wire added on the rerouted nets
     - +74.4 um (M3 +26.6, M5 +27.8, M6 +11.0, M4 +8.3, M2 +0.7)
     - +29.6 um (M3 +22.4, M5 +4.5, M4 +1.8, M2 +0.9)
   * - router violations, antenna violations, wiring faults
     - 0, 0, 0
     - 0, 0, 0
   * - ``logic_reset`` D, func SS setup / hold (stage's report)
     - +385.9 ps / +40.0 ps
     - +389.1 ps / +40.8 ps
   * - run time of the stage
     - 5 s
     - 10 s

Sign-off
--------

::

   SIGNOFF PASS mfe_channel_1333_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mfe_top_1333_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  frozen       4 of 4 items passed  (base_layers, pins, pin_order, outline: 0 changes)
   PASS  goals        cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0)
   PASS  equiv        1979 of 1979 registers' next states proved equal to the synthesised netlist
   PASS  rtl          1979 of 1979 registers' next states proved equal to the RTL
   PASS  levels       build/signoff/mfe_channel_1333_eco2/report.json says PASS
   figures: nets_rerouted=12 (channel), 11 (top)

``files.synth`` is ECO 2's RTL synthesized at 750 ps (``make eco2-layout``
runs the synthesis), so equivalence judges the fix itself: the final
netlist's 1,979 registers in the channel, the five spare flops among them,
are proved against the patched RTL's netlist and the RTL. The record check
was not applicable because these were the runs that wrote the configurations'
rows (``--record``). The locked benches passed on ECO 2's RTL (bench) and on
its netlists (gatesim) at both levels. ``make check-spares-eco2`` found the
four used spares at each level, every other spare still tied, and every
check of the base passing.

The project checks of the ECO's databases passed: ``make checks-eco2``
(dividers, exceptions, scan shift through every chain and spare flop,
four-state reset on ECO 2's RTL and netlists, targets), ``make
check-flat-eco2``, ``make handoff-eco2`` with ``make handoff-check-eco2`` and
``make handoff-compare-eco2``, and the bad inputs of each.

Before and after
----------------

Sign-off's figures in ps and mW, the base (G5) against ECO 2 (EC2):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode and corner
     - Channel, G5
     - Channel, EC2
     - Top, G5
     - Top, EC2
   * - func SS setup / hold
     - +49.7 / +28.2
     - +49.7 / +28.2
     - +49.7 / +9.1
     - +49.7 / +9.0
   * - func TT setup / hold
     - +127.2 / +16.2
     - +127.2 / +16.2
     - +193.7 / +9.2
     - +193.7 / +9.1
   * - func FF setup / hold
     - +161.7 / +7.4
     - +161.7 / +7.4
     - +237.5 / +5.3
     - +237.5 / +5.3
   * - shift SS hold
     - +28.2
     - +28.2
     - +10.8
     - +10.7
   * - shift TT hold
     - +16.2
     - +16.2
     - +10.0
     - +9.9
   * - shift FF hold
     - +7.8
     - +7.8
     - +6.2
     - +6.2
   * - power, workload run (mW)
     - 35.73
     - 35.73
     - 167.91
     - 167.91
   * - static IR drop
     - 0.57%
     - 0.57%
     - 0.82%
     - 0.82%
   * - wire length (um)
     - 131,124
     - 131,199
     - 391,541
     - 391,571
   * - synthesized cells of ``files.synth``
     - 11,645
     - 11,655
     - 18,871
     - 18,875

Cells by origin, SLVT share and hold buffers are the base's (G5, in the run
record *Spare cells in the 1.333 GHz grade*), since no cell changed: the four
spares used at each level count as spares.

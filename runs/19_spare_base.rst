Spare cells in the 1.333 GHz grade
==================================

The grade's base for release 1.3 is release 1.2's layout of the grade
(run G1) laid out again with spare cells at both levels, in the same outline,
pins, pin order and macro places. The plan is in *Martinique-MFE
specification*, section *Spare cells*. The runs below are ``make
layout-grade`` on 15 cores at the thread count the grade pins (8), each
followed by ``make check-spares-grade`` and the sign-off runs of
``signoff/mfe_channel_1333.toml`` and ``signoff/mfe_top_1333.toml``. Run G5
is the base. Run E8 rebuilds it from a clean checkout.

The stage
---------

``flow/common/spares.tcl`` runs after global placement, between
``4_global_place`` and the scan stitch, and only where a level's settings name
a spare plan, so release 1.1's layout has no such stage and is unchanged. It
reads each control unit's placed registers and their clocks by query, finds
the macros' keep-outs and the channel's turn loop cones (the cells that are in
both the forward cone of a bank's read data and the backward cone of its write
data), lays the groups down, ties every gate input to the group's TIELO,
marks gates and ties ``dont_touch``, and hangs each flop on its clock's source
net. The scan stitch then takes the flops into the chains by place and clock,
and the tree builder gives each a leaf. Detailed placement legalizes the
groups with the rest.

Attempts
--------

G2 (commit 1017e04, with the top's reset stage at four groups from d17eff9)
put a scan flop of each control clock in every group, the grid's too: 15 in
the channel, 66 at the top. The channel closed (SIGNOFF PASS, setup
+42.3 ps, hold +5.4 ps). At the top the clk_fold tree's insertion grew by
60 ps at the tree stage (mean 466.6 ps against G1's 403.7 ps), and after
global routing clk_half came 58.6 ps ahead of it (G1: 14.9 ps). Hold repair
then took 4,974 buffers, 13.8% of the placed cells, and stopped at its buffer
limit with ends still open; ``make checks-grade`` failed the 10% target. The
grid's flops hang on the roots of the top's trees far from any register of
their clock, so the trees reach out to them.

G3 (commit d17eff9) kept flops only in the groups beside the control units,
one on each clock of that unit's registers, stacked with the group. Hold
buffers fell to 2,133 (6.5%) at the top, and both levels passed sign-off (top
+104.7 / +1.6 ps). The spare check then found the top's spare flops up to
77.7 um (clk_fold) and 82.1 um (clk_half) from fabric port registers on their
clocks, beyond the 51.9 um reach, because the fabric port's four groups cover
a 420 um strip.

G4 (settings not committed) took twelve fabric port groups, cut by equal
register counts. A clk_half register in the middle of the strip, where few
registers sit beside the schedule store SRAMs, was still 56.3 um from the
nearest clk_half spare flop.

G5 (commit 79ae929) cuts each unit's register box into columns and rows of
equal size, sixteen groups at the fabric port in 8 columns and 2 rows, and
puts each flop at the middle of its own clock's registers in that clock's
cell. The top's grid went from 10 x 8 to 8 x 8 points, so that the spare
count stays under 2% of the placed cells. G5 passes every check, and is the
base.

The spare check on G5
---------------------

::

   PASS planned spares: 215 cells, 0 outside the plan, 0 of another master
   PASS spare groups: 15 groups planned, missing: none, outside the plan: none
   PASS spare ties: 15 tie nets, 0 faults
   PASS dont_touch: 215 cells, 0 faults
   PASS scan input: 5 spare flops, 0 not fed by a scan flop or scan_in
   PASS spare clocks: 5 spare flops, 0 off their planned clock tree
   PASS turn loops: 4 loops, 0 spares inside
   PASS spare reach: 764 control registers, bound 51.9 um, beyond it: none
   PASS planned spares: 583 cells, 0 outside the plan, 0 of another master
   PASS spare groups: 39 groups planned, missing: none, outside the plan: none
   PASS scan output: 37 spare flops, 0 not feeding one scan flop or scan_out
   PASS macro keep-outs: 6 macros with a 1.08 um halo, 0 spares inside
   PASS spare reach: 6855 control registers, bound 51.9 um, beyond it: none

The greatest distance from a control register to the nearest spare of each
type, in um (G5, ``9_final``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Type
     - Channel
     - Top
   * - bound
     - 51.9
     - 51.9
   * - inv
     - 25.9
     - 41.3
   * - buf
     - 26.6
     - 41.5
   * - nand2
     - 26.6
     - 41.6
   * - nor2
     - 26.0
     - 41.6
   * - ao21
     - 26.2
     - 41.6
   * - ao22
     - 25.4
     - 42.1
   * - oa21
     - 26.7
     - 42.1
   * - oa22
     - 26.1
     - 42.1
   * - tiehi
     - 25.3
     - 43.0
   * - flop on clk_fold
     - 30.8
     - 36.5
   * - flop on clk_half
     - none planned
     - 44.2

``make check-spares-bad`` removes the group ``spare_fold_sequencer_1`` from
the placed channel (joining the chain around its flop) and the check fails
with ``FAIL spare groups`` and ``FAIL spare totals``.

Before and after
----------------

Sign-off's figures in ps, G1 (release 1.2, no spares) against G5:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode and corner
     - Channel, G1
     - Channel, G5
     - Top, G1
     - Top, G5
   * - func SS setup / hold
     - +37.1 / +28.1
     - +49.7 / +28.2
     - +14.6 / +12.0
     - +49.7 / +9.1
   * - func TT setup / hold
     - +133.7 / +15.9
     - +127.2 / +16.2
     - +210.3 / +8.9
     - +193.7 / +9.2
   * - func FF setup / hold
     - +163.5 / +10.7
     - +161.7 / +7.4
     - +250.0 / +3.7
     - +237.5 / +5.3
   * - shift SS hold
     - +25.8
     - +28.2
     - +9.9
     - +10.8
   * - shift TT hold
     - +15.2
     - +16.2
     - +7.7
     - +10.0
   * - shift FF hold
     - +10.1
     - +7.8
     - +4.3
     - +6.2

Placed cells by origin (``make cells-origin-grade``; G1's from E7's build of
the same layout), fill and taps left out of the totals:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Origin
     - Channel, G1
     - Channel, G5
     - Top, G1
     - Top, G5
   * - synthesis (netlist cells and macros)
     - 11,421
     - 11,468
     - 18,868
     - 18,868
   * - scan
     - 108
     - 82
     - 1,086
     - 1,202
   * - spare
     - 0
     - 215
     - 0
     - 583
   * - clock tree
     - 115
     - 125
     - 853
     - 984
   * - input port buffers
     - 568
     - 568
     - 585
     - 577
   * - repair of slew and capacitance
     - 579
     - 576
     - 8,941
     - 8,647
   * - timing repair
     - 453
     - 312
     - 155
     - 138
   * - hold repair
     - 622
     - 566
     - 1,790
     - 2,169
   * - taps and end caps (left out below)
     - 1,276
     - 1,276
     - 2,243
     - 2,243
   * - placed standard cells (taps, fill and macros left out)
     - 13,862
     - 13,908
     - 32,272
     - 33,162

The grade's top had 32,272 placed cells against 18,872 synthesized in G1
(review finding F4). The 13,400 come from repair of slew and capacitance
(8,941: 5,495 at global routing, where the repair buffers nets into and over
the channel blocks, 3,016 in timing-driven global placement, 430 elsewhere),
hold repair (1,790), scan (1,086, the scan enable tree all but 44), the clock
tree (853), input port buffers (585) and timing repair (155), less 10 netlist
cells that the layout removed. The record is the baseline of a later area
and power job.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - G1
     - G5
   * - SLVT share (``make checks-grade``)
     - 5.1% channel, 3.0% top
     - 1,272 of 13,908 (9.1%) channel, 1,068 of 33,162 (3.2%) top
   * - hold buffers (``make checks-grade``)
     - 630 (4.5%) channel, 1,826 (5.7%) top
     - 574 (4.1%) channel, 2,205 (6.6%) top
   * - power, workload run at 750 ps
     - 35.7 mW channel, 167.2 mW top
     - 35.7 mW channel, 167.9 mW top
   * - static IR drop (limits 2% and 1%)
     - 0.55% channel, 0.82% top
     - 0.57% channel, 0.82% top
   * - channel utilization, with spares
     - 54.7% placed, 56.0% final
     - 54.9% placed, 56.2% final
   * - channel utilization, without spares (18.4 um2)
     - the same
     - 54.7% placed, 56.0% final
   * - turn loops, func SS
     - 312.5 to 319.4 ps, no buffered write-data pin
     - 310.4 to 319.5 ps, no buffered write-data pin
   * - flat timing, setup / hold
     - +29.4 / +3.8 ps
     - +52.0 / +2.7 ps (func slow / func and shift fast)
   * - insertion and skew, flat, func SS
     - clk_fold 344 to 398 ps, skew 53.2 / 66.9 / 10.4 ps, crossing 75.7 ps
     - clk_fold 374 to 422 ps, clk_half 395 to 440 ps, clk_step 388 to 396 ps,
       skew 48.0 / 45.2 / 7.8 ps, crossing 52.5 ps, clk_scan 58.7 ps

The utilization without spares leaves out the 215 spare cells' 18.4 um2 of
the 4,719.5 um2 of cells, taps and banks at placement. The channels between
the partitions (5.436 um), the layers (M2 to M6 and M2 to M7) and the
outline are those of G1. The top's setup slack rose from +14.6 to +49.7 ps:
G1's worst path ran from a channel's result pins into the fabric port, and
G5's runs from the config decoder's ``odd_word`` into a schedule store SRAM's
write data. Throughput
and read latency are unchanged, 32 operations per step and 3 steps at the
top, 8 and 2 in the channel, in both sign-off benches at 750 ps.

Not done
--------

Spare cells of the RVT flavour only were planned; a fix on a path with little
slack may need a spare resized, which a metal-only change cannot do. The
turn loops, which hold no spares, cannot take a metal-only fix.

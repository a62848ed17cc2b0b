Release 1.5: crosstalk of the recovered grade
=============================================

Release 1.5 is release 1.4's RTL and synthesis (ECO 3 on ECO 2's copy) laid
out again from placement on with protection against crosstalk, in release
1.3's outline with its pins, pin order and macro places and the grade's spare
plan. It is built by ``make layout-si`` (``mk/si.mk``), whose settings files
source release 1.4's, and judged by ``signoff/mfe_channel_1333_si.toml`` and
``signoff/mfe_top_1333_si.toml``, whose limits are release 1.4's unchanged.
The two measures and their bounds are defined in *Martinique-MFE
specification*, section *Crosstalk targets*.

Measure of the released layouts (run XM1)
-----------------------------------------

Run XM1 measured the six sign-off layouts of run E9 (commit 9c71184): release
1.1 (``mfe_*_eco1``), release 1.3 (``mfe_*_1333_eco2``) and release 1.4
(``mfe_*_1333_lp``), with ``make xtalk-nets`` and ``make xtalk-delay`` on each
sign-off folder. A top takes about 10 s for each measure. These figures are
estimates of frozen releases and gate nothing.

Coupling of the strip nets, the 3,646 to 3,648 nets between the top's south
strip and the channel pins. Share is coupling over total capacitance, length
over blocks is routed wire above a channel or SRAM.

.. list-table::
   :header-rows: 1
   :widths: 16 34 26 24

   * - Release
     - Coupling share, median / 90% / 99% / max
     - Over blocks, 99% / max (um)
     - Mean routed length (um)
   * - 1.1
     - 0.181 / 0.500 / 0.658 / 0.802
     - 18.8 / 57.3
     - 7.8
   * - 1.3
     - 0.171 / 0.510 / 0.668 / 0.762
     - 26.9 / 51.6
     - 8.4
   * - 1.4
     - 0.253 / 0.562 / 0.720 / 0.794
     - 48.8 / 75.9
     - 19.5

Glitch, worst peak in each group as a fraction of VDD, with the count of nets
over the bound of 0.25 in brackets.

.. list-table::
   :header-rows: 1
   :widths: 13 10 10 10 10 11 11 11 14

   * - Layout
     - resets
     - scan_en
     - scan_mode
     - align
     - ticks
     - SRAM enables
     - gate enables
     - over / quiet nets
   * - 1.1 channel
     - 0.41 (9)
     - 0.27 (2)
     - 0.53 (2)
     - 0.45 (1)
     - 0.55 (16)
     - 0.40 (2)
     - 0.32 (3)
     - 34 / 224
   * - 1.1 top
     - 0.53 (7)
     - 0.62 (34)
     - 0.51 (7)
     - 0.41 (7)
     - 0.63 (177)
     - 0.51 (4)
     - 0.62 (79)
     - 293 / 1,663
   * - 1.3 channel
     - 0.44 (6)
     - 0.37 (1)
     - 0.36 (1)
     - 0.38 (3)
     - 0.39 (2)
     - 0.44 (5)
     - 0.37 (2)
     - 19 / 222
   * - 1.3 top
     - 0.53 (11)
     - 0.54 (32)
     - 0.56 (10)
     - 0.54 (7)
     - 0.63 (185)
     - 0.45 (4)
     - 0.62 (82)
     - 310 / 1,769
   * - 1.4 channel
     - 0.40 (4)
     - 0.47 (3)
     - 0.39 (2)
     - 0.07 (0)
     - 0.49 (12)
     - 0.55 (3)
     - 0.47 (3)
     - 26 / 223
   * - 1.4 top
     - 0.67 (5)
     - 0.65 (19)
     - 0.59 (4)
     - 0.66 (5)
     - 0.71 (104)
     - 0.33 (3)
     - 0.71 (65)
     - 184 / 754

A quiet net's holding time constant is 20 to 85 ps on the tops, well above
the 10 ps edge, so its peak comes close to its whole coupling share, and any
long quiet net above about 0.28 of coupling goes over the bound. The groups
count nets, so release 1.4's top, whose scan enable and tick trees carry far
fewer buffers, has fewer quiet nets and fewer over the bound than the older
tops, with higher peaks. 41 of its 184 nets over the bound have a strip net
as their largest aggressor.

Delay, in ps: sign-off's worst slack, the worst loss from coupling, and the
worst of sign-off's slack less the loss at one endpoint, with the count of
endpoints below 0. Shift setup keeps over 5.9 ns at every layout and is left
out.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Check
     - 1.1 channel / top
     - 1.3 channel / top
     - 1.4 channel / top
     - endpoints below 0 (1.1, 1.3, 1.4)
   * - func SS setup
     - -122.8 / -112.9
     - -78.0 / -203.8
     - -135.0 / -195.4
     - 645+250, 533+848, 771+1,417
   * - func SS hold
     - +4.1 / +1.8
     - +26.1 / +6.5
     - -3.4 / -10.6
     - 0, 0, 2+22
   * - func TT setup
     - +43.6 / +151.2
     - +79.1 / +64.3
     - +76.7 / +89.2
     - 0, 0, 0
   * - func TT hold
     - +1.4 / +0.8
     - +11.7 / +7.0
     - -2.9 / -10.1
     - 0, 0, 3+63
   * - func FF setup
     - +98.9 / +265.5
     - +127.3 / +187.3
     - +122.9 / +192.0
     - 0, 0, 0
   * - func FF hold
     - -8.4 / -7.3
     - -8.1 / -1.7
     - -4.7 / -12.7
     - 74+9, 72+3, 11+123
   * - shift SS hold
     - -29.9 / +2.5
     - +13.4 / +2.8
     - -31.4 / -35.9
     - 66+0, 0, 34+141
   * - shift TT hold
     - -19.9 / -2.9
     - +4.3 / +0.9
     - -20.0 / -27.2
     - 89+2, 0, 85+191
   * - shift FF hold
     - -17.0 / -11.4
     - -8.1 / -1.8
     - -17.6 / -23.3
     - 240+54, 78+4, 108+237

Setup at the slow corner loses most. Of the loss on the worst setup paths,
the launch clock and clock-to-output carry 20 to 170 ps and the data path the
rest; the capture clock never changes, so the clock's coupling gets no credit
on the common path. At the tops the worst setup ends are the schedule store
SRAMs' write data, behind slew repair buffers that lose 100 to 160 ps each;
at the channels they are the read unpack registers. Hold loses on port paths
and scan shift paths. The aim without its crosstalk terms agrees with
sign-off (median difference 0, worst 65 ps on the top), and ``scan_en``
settles at the sinks at 0.86 ns on release 1.4's top with crosstalk and
0.32 ns in its channel, against the 10 ns of ``clk_scan``.

What the cures bought in release 1.3 against release 1.4: strip nets ran a
third of the length and a median coupling share of 0.171 rather than 0.253,
and every hold row but the fast corner's stayed above 0 with coupling, where
release 1.4's top misses hold by up to 36 ps in shift. They bought nothing on
setup at the slow corner (-204 against -195 ps) or on the glitch peaks of the
quiet nets (0.63 against 0.71), since the cures buffer block inputs and wires
over blocks, not the quiet trees.

Plan
----

Release 1.4 leaves 108.5 um2 of the top's own cells and 7.18 mW of the whole
block under the goals, and 1.16 mW in the channel. The measures point at
three causes, each answered where it arises.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Measure
     - Nets it answers
     - Expected cost
   * - repairs from the clock tree on timed with the router's crosstalk terms
       (``coupling_repairs``), fitted terms and layout parts off
     - every endpoint whose slack less loss is below 0, setup and hold
     - resizing and buffers on the failing paths; release 1.4's repairs after
       the tree were about 200 um2 at the top, and a share of that again
   * - three times the spacing for quiet nets, twice for clock nets
     - every quiet net; the launch clock's loss
     - no cells; routing tracks
   * - stronger drivers on quiet nets, repeaters and upper layers on long ones
     - quiet nets that spacing leaves over the bound
     - tens of cells, a few um2

Attempts
--------

Each attempt was laid out on the development build at 8 threads from
release 1.4's placement, which it shares byte for byte (the settings differ
from the clock tree on), then judged by sign-off's slack and electrical
checks (``signoff run ... --only slack,electrical``) and the two measures on
that run's folder. Figures in ps unless named; *flow* is the router's own
timing with the crosstalk terms after its extracted repair.

SI1: repairs that see coupling, quiet nets and clocks spaced
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the clock tree on, repairs timed with the router's crosstalk terms
(``coupling_repairs``, fitted terms and layout parts off). Before global
routing, quiet nets took three times the spacing and clock nets twice
(``flow/common/protect_nets.tcl``).

- Channel: the tree's repair started from -187.1 with the crosstalk terms and
  ended at -11.5 on one end in the flow. Sign-off setup +61.6, hold +8.2.
  Every delay row held: the worst slack less loss was +1.8 (func, SS, setup).
  4 quiet nets over the bound, worst 0.32 (release 1.4: 26, worst 0.55).
  Power estimate 31.99 mW routed (release 1.4's layout: 31.40 by the same
  estimate).
- Top: sign-off setup +70.1, hold +7.9; slack less loss -7.1 at func, SS,
  setup, every other row above 0. 84 quiet nets over, worst 0.61, on the
  resets and align into the channels, which the protection had missed: the
  top's first reset and align stages lie outside ``u_reset_align``.

SI2: drivers and layers
~~~~~~~~~~~~~~~~~~~~~~~

Quiet drivers of size 3 at least, quiet nets spanning over 40 um kept to
M4-M6 (channel) or M4-M7 (top), and the top's first reset and align stages
added to the quiet trees.

- Channel: sign-off setup +59.6, hold +7.9; slack less loss -2.0 at func, SS,
  setup on a scan input; 3 quiet nets over, worst 0.31.
- Top: sign-off setup +84.4, hold +8.8; slack less loss -9.9 at func, SS,
  setup on the schedule store's write data; 89 quiet nets over, worst 0.36.
  Sign-off's electrical check failed on 9 pins: ``scan_mode`` reached the
  channels with a 0.47 ns slew at SS, since it is constant in both modes and
  no repair touches it.

SI3: repeaters on every long quiet net
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Repeaters (BUFx8) halfway along every quiet net spanning over 40 um, drivers
of size 4 (8 on long nets), and 10 ps of setup margin in the extracted repair,
where the flow read the worst end up to 12 ps better than the measure.

- Channel: sign-off setup +56.6, hold +7.2; every delay row held (worst
  +1.9); 4 quiet nets over, worst 0.29. Two of them had been strengthened and
  were sized down again by later repairs.
- Top: the flow ended at -114.5 (clk_fold) and -148.3 (clk_half). A clock
  gate's enable from the fabric port ran through three repeaters, 150 ps on a
  clk_fold to clk_half gating check. Not signed off.

SI4: repeaters on the untimed and roomy trees, kept drivers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Repeaters (SLVT BUFx8) only on the scan enable trees, the ticks and, at the
top, the resets and align; strengthened drivers kept from later resizing
(``quiet_driver_kept``); drivers of size 3.

- Channel: sign-off setup +65.5, hold +8.7; every delay row held, worst slack
  less loss +3.3 ps (shift, FF, hold) and +9.3 at func, SS, setup. 2 quiet
  nets over the bound: an SRAM enable at 0.31 (63 um, 35% coupling behind its
  own strengthened BUFx8) and a tick port net at 0.26, whose driver is a hold
  buffer. Power estimate 31.81 mW, cells 2,138.1 um2 (release 1.4: 2,002.1).
  This is release 1.5's channel.
- Top: the flow ended at -93.8 (clk_fold). The top's tree on this channel's
  views started at -95.7 on the schedule store's write data, where hold
  buffers for the SRAM's 50 ps input hold meet the crosstalk terms. Cells
  5,155.6 um2.

SI5: no kept drivers at the top, repeaters on the scan enables only
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The channel stayed as SI4. At the top, repeaters went on the scan enable
trees only, which are not timed, and strengthened drivers stayed free for
later repairs.

- Top: the tree on SI4's channel views started at -95.7, the same as SI4,
  and the flow ended at -92.1 (clk_fold) and -42.3 (clk_half). Cells
  5,115.7 um2. The tree itself, not the protection, set the start: the top's
  tree spends its skew differently on each channel's views, and on SI4's it
  hung both schedule store SRAMs 34 ps ahead of their registers (SI1: 14 and
  31 ps).

SI6: spacing for the SRAMs' inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SI5 with the 526 nets into the schedule store SRAMs at twice the spacing, and
the gated SRAMs aimed 12 ps ahead of their registers rather than 25 ps.

- The tree started at -61.2 with the nearer SRAM clocks. Global routing
  ended at -706.9 ps: the macros' pins all lie on one edge, and spaced nets
  could not reach them without long detours. The run was stopped there and
  the spacing of SRAM inputs left out.

SI7: SRAMs nearer their registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SI5 with the gated SRAMs aimed 12 ps ahead.

- Top: global routing -93.0, flow -75.4 after the extracted repair. Sign-off
  setup +62.4, hold +7.5, electrical checks passed (the repeaters had
  mended ``scan_mode``'s slew). Slack less loss -70.9 at func, SS, setup on
  113 ends (align's first stage, the schedule store's write data, scan
  inputs), every other row above 0. 100 quiet nets over the bound, worst
  0.36. Cells 5,348.5 um2.

SI8: a stronger gate for each schedule store SRAM
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On SI7's worst paths each SRAM's ICGx2 gate drove the macro's 26 fF clock pin
with a 200 ps edge and 113 ps of delay at the slow corner, which puts the
hold window of the write data late, so that hold buffers meet the crosstalk
terms on both ends. SI7 with the two gates swapped to ICGx5 at the tree
(``sram_clock_gate_master``).

- Top: tree -64.0, global routing -147.6, flow -93.1 on fewer ends (TNS
  -2,837 against SI7's -4,567). Sign-off setup +51.6, hold +7.7, electrical
  checks passed. Slack less loss -76.4 at func, SS, setup on 63 ends, every
  other row above 0. 89 quiet nets over the bound, worst 0.37. Cells
  5,200.3 um2. Run E10 released this top, with fewer ends below 0 and less
  area than SI7; SI17 below replaced it.

SI9: one more repair round on the routed top (not released)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a copy of SI8's routed top, a second extracted repair with the crosstalk
terms and 15 ps of setup margin, then fill. The router's own timing rose
from -93.1 to +32.6 ps with 0.4 um2 more cells, while the measure on
sign-off's parasitics rose only from -76.4 to -46.7 ps at func, SS, setup.
The two disagree most on the schedule store's write data, so a scripted ECO
round alone does not close the bar; it came after run E10 had started and is
not part of release 1.5.

Attempts at the top after run E10
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run E10 released SI8's top with the delay bar missed by 76.4 ps and 89 quiet
nets over the glitch bound. The attempts below start again from release
1.4's placement and SI4's channel views, one top at a time or two side by
side, each at 8 threads; the tree is the same as SI8's wherever the SRAM
clock setting is. Glitch counts are the quiet nets over the bound; area is
the top's standard cells from the routed DEF, by the figure that sign-off's
goal reads; hold buffers are a share of the placed cells.

A path of SI11's func SS setup misses shows the cause that most of them
share. The write data of a schedule store SRAM are launched by clk_half
registers of the fabric port, clocked 407 ps after the edge at the slow
corner and 200 ps at the fast one, while the SRAM is clocked 377 and 240 ps
after it: the macro is 30 ps earlier at the slow corner and 40 ps later at
the fast one, where its 50 ps input hold asks for padding. Hold repair adds
two or three hold buffers (HB3 and HB4, about 390 ps at the slow corner) and
also sizes down the single inverter behind the launching register, which
drives 25 to 100 um of wire. With the crosstalk terms that inverter's edge
slows by 60 to 85 ps and the hold buffers behind it pass the slower edge on,
70 to 85 ps more at the last one, whose own wire carries little coupling.

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 12 12 12

   * - Run
     - Change against the attempt named
     - Sign-off setup / hold
     - func SS setup less loss
     - Glitch over
     - Area, hold buffers
   * - SI10
     - SI8 with the 1,126 nets of the SRAMs' input cones (six levels back,
       over 40 um, short of the macro pins) at twice the spacing on M4-M7,
       and the repeaters of SI11. Global routing before repair: -474.7 ps
       (clk_fold) and -688.6 ps (clk_half), 2,526 overflow, wire 565 mm
       against 486 mm: the strip nets detoured round the spaced nets. Stopped.
     - not routed
     - n/a
     - n/a
     - n/a
   * - SI11
     - SI8 with SLVT BUFx8 repeaters on the trees of the resets, align and
       ticks as well as the scan enables (209), and quiet nets over 40 um on
       M6-M7 behind size 8 drivers. Flow -129.1 (clk_fold).
     - +79.4 / +4.3
     - -105.3 (func FF hold -0.2)
     - 52
     - 5,202.6 um2, 15.9%
   * - SI12
     - SI11 with the drivers of the SRAMs' input cone nets over 25 um made
       size 4 (1,435). Hold repair sized most back down: the worst path's
       inverter was INVx1 again. Flow -125.8.
     - +83.1 / +5.7
     - -107.1
     - 54
     - n/a
   * - SI13
     - SI8 with the gated SRAMs aimed 40 ps ahead (one tree level up). Global
       routing -185.1 (clk_fold) against SI8's -147.6. Stopped there; SI14
       carries the setting with the rest.
     - not routed
     - n/a
     - n/a
     - n/a
   * - SI14
     - SI13's SRAM clocks, drivers of size 6 on quiet nets, repeaters at
       30 um (313), quiet nets over 30 um on M6-M7 behind size 8. Flow
       -108.2 (clk_fold), -41.0 (clk_half).
     - +77.2 / +7.7
     - -72.8 on 122 ends
     - 24
     - 5,151.0 um2, 14.5%
   * - SI15
     - SI14 with the SRAMs 12 ps ahead and a second extracted repair in the
       same session: flow -137.9 after both rounds, the second changing
       nothing. Not signed off.
     - n/a
     - n/a
     - n/a
     - n/a
   * - SI16
     - SI14 with repeaters on the clock-gate and SRAM enable trees where the
       driver had 50 ps of slack at placement, three rounds. Global routing
       -280.0 (clk_half): nine repeaters in a chain on a response group's
       output gate enable. Stopped.
     - not routed
     - n/a
     - n/a
     - n/a
   * - SI17
     - SI14 with the SRAMs' input cone drivers over 25 um of size 4 at least
       and kept from resizing (1,400 strengthened). Flow +0.9 (clk_fold),
       -13.8 (clk_half, one end). Flat timing passes, clk_half's skew 99.5 ps.
     - +84.7 / +8.8
     - -13.1 on 1 end
     - 29
     - 5,213.6 um2, 15.0%
   * - SI18
     - SI14 with the SRAMs 75 ps ahead (two levels up). Flow -87.7.
     - n/a
     - n/a
     - n/a
     - 5,142.7 um2, 13.5%
   * - SI19
     - SI17 with the SRAMs 75 ps ahead. Flow -19.7, -35.2.
     - +63.5 / +8.7
     - -39.8 (a scan input)
     - 31
     - n/a
   * - SI20
     - SI17 with long quiet nets split by groups of loads, four rounds (547
       repeaters). Flow +6.8, -11.4.
     - +85.1 / +9.5
     - -7.8 on 1 end
     - 56
     - 5,318.9 um2, 15.8%
   * - SI21
     - SI20 with the divided trees aimed 30 ps ahead of the fold tree rather
       than 12. Flow -11.1, -26.3. Hold buffers rose.
     - n/a
     - n/a
     - n/a
     - 22.2%
   * - SI22
     - SI17 with three rounds of repeaters. Flow -7.8, -22.9.
     - +80.8 / +9.0
     - -18.2
     - 45
     - 5,243.3 um2, 15.6%
   * - SI23
     - SI17 with the divided trees aimed level with the fold tree. Flow
       +3.6, -5.7. Hold buffers rose; stopped before sign-off.
     - n/a
     - n/a
     - n/a
     - 5,434.1 um2, 19.2%

A timing ECO on SI17's routed database, one more extracted repair with 15 ps
of setup margin in a session of its own, changed nothing: the router, reading
the database again, timed every clock 69 to 86 ps above 0 with its
crosstalk terms, where the route stage had read +0.9 and -13.8 ps. The
router's own figure after routing is therefore no guide to the measure, and
no routed ECO stage was kept.

SI17 is release 1.5's top: one delay end short by 13.1 ps against SI8's 63
ends and 76.4 ps, 29 quiet nets over the bound against 89, flat timing
passing, at 13 um2 more than SI8. SI20 came closer on delay (-7.8 ps) for
105 um2 more and 56 nets over the bound, most on the scan enable and
clock-gate test enable trees. The hold buffer share
moves with the divided trees' aim in both directions from release 1.4's
-12 ps (SI21, SI23); it stays over a tenth.

Whole sign-off runs on the development build, which record the figures for
sign-off's record check: SO1, ``signoff/mfe_channel_1333_si.toml`` on SI4,
SIGNOFF OPEN (28 passed, the mutant row pending) at 32.751 mW, setup
+65.5 ps, hold +8.7 ps; SO2, ``signoff/mfe_top_1333_si.toml`` on SI8, every
check passed but the goals (5,200.3 um2 of cells against 5,000; 151.81 mW
against 156.5) and the levels check, which follows the channel; SO3, the
same on SI17, every check passed but the cell area goal (5,213.6 um2;
151.53 mW) and the levels check.

Release 1.5 against the goals
-----------------------------

Figures are run E11's, on SI4's channel and SI17's top.

The channel meets its power goal (32.751 mW against 33.5). The whole block
draws 151.53 mW against 156.5. The top's own cells take 5,213.6 um2 against
5,000 um2, which stands in ``signoff/pending`` with the layouts before it
that also missed with the protection in place (SI4 5,155.6, SI5 5,115.7,
SI7 5,348.5, SI8 5,200.3, SI14 5,151.0 and SI20 5,318.9 um2). What limits it
is hold repair timed with the crosstalk terms, 4,206 cells and 330 um2 that
pad hold against both ends of the crosstalk window, with the protection's own
cells, on top of release 1.4's 4,891.5 um2, which carried no protection.

One of release 1.4's targets also misses, found by ``make checks-si``: hold
buffers take 1,603 of the channel's 15,535 placed cells (10.3%) and 4,242 of
the top's 28,115 (15.1%) against a tenth (release 1.4: 4.8% and 8.4%). Hold
repair with the crosstalk terms pads every end whose hold, less the early
edge that coupling gives, is short; at the top 2,026 of them lead straight
into the step dispatch bundles and the fabric port's request lanes, where
data cross between the fold clock and the divided clocks. Aiming the divided trees 30 ps
ahead of the fold tree, or level with it, rather than 12 ps ahead raised the
top's share to 22.2% and 19.2% (runs SI21 and SI23). Flat timing now passes
(clk_half's skew 99.5 ps at the slow corner, where E10's top read 100.3 ps).

The bars of the crosstalk measures are met in the channel for delay, with 2
of its quiet nets over the glitch bound. At the top one delay row (one end,
-13.1 ps) and six glitch groups (29 nets) miss; each stands in
``runs/xtalk_misses.txt`` with its reason, which ``make xtalk-judge`` holds
open.

The channel's control mutants (R3)
----------------------------------

The channel's benches catch 13 of 20 drawn control mutants on release 1.4's
RTL against a bar of 14 (run E9R, ``mfe_channel_1333_lp``). Before a survivor
counts, sign-off tries two steps: a proof that the mutant changes no output,
with instances cut out (log ``proofN.log``, 20 s of CPU), and a set-aside
for changes that reach only a kit RAM's pins while idle, reads that no output
uses, or one inverted address bit (log ``spreadN.log``, 11 s of CPU). Both
ran on all seven survivors; the logs give these verdicts.

.. list-table::
   :header-rows: 1
   :widths: 8 42 25 25

   * - Mutant
     - Change
     - Proof
     - Set-aside
   * - 92
     - ``slot_select & bundle_write`` stuck at 1 (bank 0 slot write)
     - outputs differ at frame 2
     - reaches past idle RAM pins at frame 20
   * - 94
     - ``clock_enable & ~scan_en`` stuck at 1 in a bank's SRAM clock gate
     - outputs differ at frame 0 (the macro's clock pin, an output once the
       macro is cut out)
     - reaches past idle RAM pins at frame 20
   * - 96
     - ``hold_count[0]`` inverted in the reset stage
     - no verdict: the log stops after the conflict limit of its first
       engine (CPU limit)
     - no verdict: the log stops at 1.9 s of search (CPU limit)
   * - 100
     - ``logic_reset`` stuck at 0 in the read unpack
     - outputs differ at frame 23
     - reaches past idle RAM pins at frame 22
   * - 103
     - ``pair1_valid[0]`` stuck at 1 in the phase select
     - no verdict (CPU limit)
     - reaches past idle RAM pins at frame 37
   * - 104
     - ``bundle_write[0]`` stuck at 1 (bank 1 slot write)
     - outputs differ at frame 2
     - reaches past idle RAM pins at frame 18
   * - 107
     - ``|(first_op & same_as_last)`` stuck at 0 (pair 0 forward)
     - no verdict (CPU limit)
     - reaches past idle RAM pins at frame 23

The set-aside ran on every survivor, so the macros were recognised, and no
log shows a time-out. Mutant 94 is the one whose effect no port shows, and
the set-aside, the only step that could take it, found it reaching past idle
RAM pins: an extra macro clock edge is not an idle pin to it. Mutant 96 is
the one that the proof settles as equivalent on ECO 2's RTL (release 1.3)
within its CPU limit and not on ECO 3's. No time
or other setting was changed, and the pending row of ``mfe_channel_1333_lp``
is worded from this table. Release 1.5's channel draws the same mutants from
the same RTL. In run E10 mutant 96's proof settled as equivalent at 18.5 s of
its 20 s, and in E10R at 15.4 s, so the benches' count reached 14 of 20 and
``mfe_channel_1333_si`` passed; its pending row, under which nothing failed,
came off. The count rests on that one proof's CPU time, which ran out in
E9R, so a loaded machine can bring the channel back to 13 of 20.

Run MT1 tried release 1.4's pending row again: ``signoff run
signoff/mfe_channel_1333_lp.toml --only lock,design,bench,mutants`` on the
development build of release 1.4's channel, with sign-off 1.6d. Mutant 96's
proof settled as equivalent at 16.2 s of its 20 s, the benches caught 14 of
20 control mutants, and sign-off reported that nothing failed under the row,
so the row came off as release 1.5's had. The six survivors are those of the table
above less mutant 96. The count still rests on that one proof's CPU time,
which is listed as a weakness of both channel configurations.

Continuous integration
----------------------

Run CI12 took 1,445 s for 38 steps beside run E9. The benches of the frozen
releases (``bench-eco``, ``bench-grade``, ``bench-eco2``, 175 s together)
repeat what ``make signoff``'s sign-off runs do on those configurations, and
release 1.3's review proofs (``review-eco2``, 80 s) run in its check lanes,
so they left CI; every bad input stayed, and the crosstalk judge's bad inputs
(``xtalk-judge-bad``) joined. The measures' own bad inputs need sign-off's
folders and run in ``make signoff``. Run CI13 (commit a19b972, beside E10)
failed one step: ``review-eco2-bad`` had relied on ``review-eco2`` making its
folder; with that fixed, run CI14 (commit dada447, beside E10R) passed all 35
steps in 782 s.

Release 1.5 against release 1.4
--------------------------------

Release 1.4's figures are from runs E9 and XM1. Release 1.5's channel is
SI4's layout, which runs E10 and E11 rebuilt byte for byte, and its top is
SI17's, which run E11 rebuilt byte for byte; the figures are run E11's (equal
to the development runs SO1, SO3 and SI17's measure). Run E10's top, SI8, is
the column before it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.4
     - SI8 (run E10)
     - Release 1.5 (SI17, run E11)
   * - strip nets' coupling share, median / 99% / max
     - 0.253 / 0.720 / 0.794
     - 0.290 / 0.696 / 0.803
     - 0.258 / 0.662 / 0.770
   * - quiet nets over the glitch bound, channel / top (worst)
     - 26 (0.55) / 184 (0.71)
     - 2 (0.31) / 89 (0.37)
     - 2 (0.31) / 29 (0.55)
   * - func SS setup: sign-off, loss, slack less loss, channel / top (ps)
     - +42.7, 226.9, -135.0 / +87.8, 392.4, -195.4
     - +65.5, 207.3, +9.3 / +51.6, 303.8, -76.4
     - +65.5, 207.3, +9.3 / +84.7, 290.0, -13.1
   * - func TT setup
     - +115.9, 133.5, +76.7 / +201.3, 279.0, +89.2
     - +121.7, 123.0, +89.6 / +144.6, 200.0, +78.7
     - +121.7, 123.0, +89.6 / +174.0, 188.6, +108.9
   * - func FF setup
     - +153.7, 94.4, +122.9 / +246.8, 212.2, +192.0
     - +151.9, 87.7, +127.9 / +197.0, 148.4, +144.7
     - +151.9, 87.7, +127.9 / +219.1, 140.1, +167.7
   * - func SS hold
     - +19.3, 69.3, -3.4 / +15.7, 186.8, -10.6
     - +19.0, 66.2, +9.1 / +27.4, 119.2, +22.2
     - +19.0, 66.2, +9.1 / +28.9, 95.4, +22.7
   * - func TT hold
     - +12.0, 47.1, -2.9 / +14.3, 124.7, -10.1
     - +16.3, 44.4, +9.5 / +14.9, 75.1, +13.2
     - +16.3, 44.4, +9.5 / +15.9, 62.3, +13.9
   * - func FF hold
     - +6.0, 36.2, -4.7 / +6.8, 89.9, -12.7
     - +9.4, 32.8, +6.7 / +7.7, 52.2, +5.3
     - +9.4, 32.8, +6.7 / +8.8, 44.8, +5.6
   * - shift SS hold
     - +18.8, 67.1, -31.4 / +7.4, 186.8, -35.9
     - +30.1, 63.1, +23.2 / +22.1, 119.2, +17.5
     - +30.1, 63.1, +23.2 / +23.8, 95.4, +21.4
   * - shift TT hold
     - +10.2, 47.0, -20.0 / +3.0, 124.7, -27.2
     - +17.4, 42.4, +12.8 / +12.0, 75.1, +10.6
     - +17.4, 42.4, +12.8 / +12.8, 62.3, +11.4
   * - shift FF hold
     - +4.5, 36.2, -17.6 / +1.1, 89.9, -23.3
     - +8.7, 30.3, +3.3 / +8.7, 52.2, +5.3
     - +8.7, 30.3, +3.3 / +9.7, 44.8, +7.2
   * - power, channel / whole block (mW)
     - 32.34 / 149.32
     - 32.75 / 151.81
     - 32.75 / 151.53
   * - power by group, channel: clock, sequential, combinational, macro (mW)
     - 1.37, 3.46, 2.47, 25.04
     - 1.36, 3.42, 2.93, 25.04
     - 1.36, 3.42, 2.93, 25.04
   * - top's own share: total, clock, sequential, combinational, macro (mW)
     - 19.95: 2.79, 4.91, 3.60, 8.66
     - 20.81: 2.73, 4.93, 4.51, 8.64
     - 20.53: 2.74, 4.93, 4.16, 8.70
   * - top's cells by origin: netlist, scan, clock tree, port buffers, slew
       and capacitance repair, timing repair, hold repair, crosstalk
       protection (um2)
     - 4,281.0, 40.5, 151.8, 56.9, 101.9, 28.7, 174.2, 0
     - 4,298.1, 53.6, 151.2, 54.9, 116.2, 97.2, 362.5, 10.0
     - 4,319.1, 71.3, 151.2, 57.7, 125.6, 47.0, 330.3, 54.8
   * - standard cell area, channel / top (um2)
     - 2,002.1 / 4,891.5
     - 2,138.1 / 5,200.3
     - 2,138.1 / 5,213.6
   * - hold buffers, channel / top
     - 682 (4.8%) / 2,131 (8.4%)
     - 1,603 (10.3%) / 5,142 (17.5%)
     - 1,603 (10.3%) / 4,242 (15.1%)
   * - SLVT share, channel / top
     - 5.2% / 1.9%
     - 34.1% / 11.8%
     - 34.1% / 6.8%
   * - wire length, channel / top (um)
     - 133,279 / 405,888
     - 135,923 / 426,225
     - 135,923 / 428,037

The protection cost 136 um2 in the channel and 322 um2 at the top, 0.41 mW in
each channel and 2.21 mW for the whole block. Of the top's 322 um2, hold
repair takes 156, the quiet repeaters 55, the stronger drivers of the
netlist's cells 38 (the SRAMs' input cones and the quiet nets), the scan
enable tree 31, slew and capacitance repair 24 and timing repair 18. Against
SI8, the only delay row that SI17 misses falls from 63 ends and 76.4 ps to
one end and 13.1 ps, and the quiet nets over the bound from 89 to 29, at
13 um2 more. The strip nets, which carry no protection of their own, route
about as much of their length beside switching neighbours as in release 1.4
(median share 0.258 against 0.253, and 0.290 in SI8).

Run E10: make signoff
---------------------

``make signoff`` at commit a19b972 from a clean clone with an empty build
folder took 5,917 s (99 minutes) on 15 cores. Releases 1.1 and 1.3 came out
byte for byte as in run E9 (every DEF and GDS of both levels and both
ECOs), and release 1.5 byte for byte as SI4 and SI8.

::

   SIGNOFF PASS mfe_channel_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mfe_channel_1333_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mfe_channel_1333: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mfe_channel_1333_si: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mfe_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mfe_top_1333_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mfe_top_1333: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF OPEN mfe_top_1333_si (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, faults

The crosstalk measures of releases 1.1 and 1.3 equal run XM1's, and
release 1.5's judge holds its listed misses open::

   xtalk-judge mfe_channel_1333_si: XTALK OPEN (2 listed misses)
   xtalk-judge mfe_top_1333_si: XTALK OPEN (7 listed misses)

Of the project checks, 58 passed and rejected their bad inputs, the measures'
own bad inputs among them. Four failed. ``checks-si`` failed on the hold
buffer share of both levels and ``check-flat-si`` on clk_half's skew, the
misses stated above. ``cells-origin-si`` and ``power-breakdown-si`` refused
the quiet repeaters as cells of no known origin; commit dada447 names them,
and both pass on E10's build with it.

Run E10R: release runs
----------------------

``signoff run --release`` on E10's build, one configuration at a time, gave
SIGNOFF PASS at the six configurations of releases 1.1 and 1.3 (channels control 15 of 20, tops 19
of 20, lines and branches 100%) and at ``mfe_channel_1333_si`` (control 14
of 20, mutant 96 proved equivalent at 15.4 s), and SIGNOFF FAIL at
``mfe_top_1333_si``, whose only failing check is the cell area goal, which
may not stay open at a release.

Run E11: make signoff with SI17's top
-------------------------------------

``make signoff`` at commit 1fd2dd8 from a clean clone with an empty build
folder took 5,819 s (97 minutes) on 15 cores. Releases 1.1 and 1.3 and
release 1.5's channel came out byte for byte as in run E10 (every DEF and
GDS of both levels and both ECOs), and release 1.5's top byte for byte as
SI17.

::

   SIGNOFF PASS mfe_channel_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mfe_channel_1333_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mfe_channel_1333: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mfe_channel_1333_si: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mfe_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mfe_top_1333_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mfe_top_1333: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF OPEN mfe_top_1333_si (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, faults
   figures: ... cell_area_um2=5213.6 wire_length_um=4.2804e+05 power_mw=151.53 period_ns=0.75
     setup_slack_ns=0.084679 hold_slack_ns=0.008774

``mfe_channel_1333_si`` caught 14 of 20 control mutants, mutant 96's proof
settling as equivalent at 16.1 s of its 20 s. The crosstalk measures of
releases 1.1 and 1.3 and of release 1.5's channel equal run E10's, and
release 1.5's top equals SI17's measure; the judge holds the listed misses
open::

   xtalk-judge mfe_channel_1333_si: XTALK OPEN (2 listed misses)
   xtalk-judge mfe_top_1333_si: XTALK OPEN (7 listed misses)

Of the project checks in the three check lanes, 60 passed and rejected their
bad inputs, and ``checks-si`` failed on the hold buffer share of both levels
(10.3% and 15.1% against a tenth). ``check-flat-si``, which failed in E10 on
clk_half's skew, passed (99.5 ps). The sign-off lane's power breakdowns,
power estimate refusal and crosstalk measures with their bad inputs passed.
The misses' reasons were worded from SI17's nets at commit 7f5aa87, after the
clone; their keys, which the judge reads, did not change.

Run CI16, ``make ci`` at commit 7f5aa87 from a clean clone with an empty
HOME, passed its 35 steps in 762 s beside run E11.

Run E11R: release runs
----------------------

``signoff run --release`` on E11's build, one configuration at a time, gave
SIGNOFF PASS at the six configurations of releases 1.1 and 1.3 (channels
control 15 of 20, tops 19 of 20, lines and branches 100%) and at
``mfe_channel_1333_si`` (control 14 of 20, mutant 96 proved equivalent at
15.8 s), and SIGNOFF FAIL at ``mfe_top_1333_si`` (control 19 of 20), whose
only failing check is the cell area goal, which may not stay open at a
release.

::

   SIGNOFF FAIL mfe_top_1333_si (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mfe_channel_1333_si: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mfe_channel_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mfe_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mfe_channel_1333: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mfe_top_1333: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mfe_channel_1333_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mfe_top_1333_eco2: 31 passed; not applicable: antenna, rebuilt, faults

The eight runs took 4,215 s one after another; the channels took 310 to 324 s
each and the tops 727 to 749 s.

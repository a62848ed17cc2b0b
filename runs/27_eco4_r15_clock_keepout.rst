Release 1.5.1: ECO 4 at the top kept off the clock tree
=======================================================

Release 1.5's top misses the crosstalk delay bar (*Martinique-MFE
specification*, section *Crosstalk targets*) at one listed end, the gating
check of a fabric port output gate, by 13.118 ps. Release 1.5.1 replaces
release 1.5 as a drop-in (*Martinique-MFE integration*, section *Releases
1.1.1, 1.3.1 and 1.5.1: ECO 4*), so it keeps that figure. As built in runs
EC4-10 and E13 (run record *Release 1.5.1: ECO 4 within the crosstalk bars*)
the end read -13.215 ps, listed with a floor of -13.3 ps.

The floor is now release 1.5's figure, ``>=-0.013118`` in
``runs/xtalk_misses.txt``. On E13's layout, rebuilt from a clean checkout of
d5f7a76 (``make layout-si`` and ``make eco4-layout-r15``, sign-off's
``corners``, ``parasitics`` and ``slack`` checks, ``make xtalk-nets``,
``xtalk-delay`` and ``xtalk-judge``), the judge fails::

   FAIL delay row func/SS/setup: slack less crosstalk loss is -0.0132 ns at u_fabric_port.g_response_group[0].u_output_gate.u_cell/ENA, below its listed floor of -0.0131 ns
   XTALK FAIL (1 findings)

The cause
---------

The path's data stages and its capture clock are as in release 1.5 to within
a few femtoseconds; the launch arrives 0.10 ps later with the crosstalk terms
(0.06 ps without). The launching register, ``write_pointer[0]``, is clocked
through ``clknet_0``, ``clknet_4_2__f``, ``clknet_leaf_7``, ``clknet_6_5_0``,
``clknet_7_6_0``, ``clknet_8_6__f`` and ``clknet_leaf_30`` of ``clk_fold``,
and ECO 4's spares and registers lie under that tree: the buffers of
``clknet_8_6__f`` and ``clknet_7_6_0`` stand among the spare groups of the
reset stage, and ``clknet_leaf_7`` runs over them on M7 at x = 213.3 um and on
M6 at y = 40.0 um. The ECO destroyed and routed anew the wires of every net
that it touched, six new and six that it reconnected, and the router moved
130 more to make way. In sign-off's SS parasitics ``clknet_leaf_7`` gained
0.040 fF in all: 0.099 fF of new coupling to ``rst_n_second``'s D net
(``net23774``), a long quiet net kept on M6-M7 whose new route ran three M6
pitches from the clock wire, against less elsewhere; and ``clknet_0`` gained
0.052 fF of coupling to a moved net (``_10369_``).

The mend
--------

A level may now name settings for the routing of a spare ECO
(``flow/mfe_top/eco4_route_1333_si.tcl``, given by ``mk/eco4.mk`` to release
1.5.1's top only; ``flow/common/eco_spares.tcl``):

- Branches: a net that only gains loads keeps its wires, and the router adds
  a branch to each new pin. A net that loses a pin is routed anew, since its
  old wire would end in a stub.
- A clock keep-out (``flow/common/eco_keepout.tcl``): before the global routes
  of the touched nets are updated, temporary obstructions block the free
  track stretches within 0.3 um of the clock wires on M4 to M7, on the wire's
  own layer and, for clock wires on M5 and above, on the layers next to it, in
  a window 3 um round the plan's spares and registers. Every shape in the
  layout keeps its spacing to them, with two pitches more along the track for
  the end-of-line rules; the router's check then names 6 violations with an
  obstruction, whose 7 obstructions are taken away, after which it names
  none. 1,844 obstructions stand while the ECO routes, and are taken away
  before the database is written.

Release 1.5.1's channel routes as before, and its ECO database is the same
byte for byte. Release 1.3.1's ECO names no settings and takes the script's
former path; its sign-off figures in run E14 equal E13's.

Development runs
----------------

Each run is ECO 4 on release 1.5's top databases of the development build,
with sign-off's ``corners``, ``parasitics`` and ``slack`` checks and the
crosstalk measure; the end is the output gate enable's slack less loss, and
hold is sign-off's worst at the fast corner (release 1.5: -13.118 ps, +8.8 ps;
E13: -13.215 ps, +8.7 ps). The last column counts the nets of release 1.5
routed otherwise, the six that the ECO reconnects among them (136 in E13).

.. list-table::
   :header-rows: 1
   :widths: 9 45 12 10 24

   * - Run
     - Routing of the ECO
     - End
     - Hold
     - Nets routed otherwise
   * - EC4-11
     - branches; the same with every other net under dont_touch
     - -13.151 ps
     - +8.8 ps
     - 13; ``net23774``'s branch on M6-M7 gives ``clknet_leaf_7`` 0.059 fF
       of coupling
   * - EC4-12
     - branches, with the touched nets' layers set for the route: all on
       M2-M7; new nets on M2-M3; all on M2-M3; the branched nets on M2-M3
     - -13.194, -13.174, -13.074, -13.195 ps
     - +8.8 ps
     - 14, 17, 43, 39; on M2-M3 the router moved the pin stubs of two clock
       nets
   * - EC4-13
     - branches with the touched nets routed first; EC4-12's third with every
       clock net routed first
     - -13.153 ps; as EC4-12's third
     - +8.8 ps
     - 21, 43
   * - EC4-14
     - clock keep-out after the global update: 10 um window with and
       without branches; 3 um window with branches (by hand and by make);
       keep-out of M6 and M7 clock wires only
     - -13.021, -13.337, -12.869 / -12.959, -13.473 ps
     - +8.8, +8.7, +7.5 / +7.5, +9.2 ps
     - 246, 311, 130 / 112, 96
   * - EC4-15
     - branches and the clock keep-out before the global update, 3 um window
       (committed)
     - -12.973 ps
     - +8.8 ps
     - 84

EC4-11 shows the branches alone: 13 nets change, hold stays, and the one
remaining addition on the launch path is ``net23774``'s branch, which keeps to
its long-net layers M6-M7 and runs beside ``clknet_leaf_7`` and
``clknet_7_6_0`` on its way across the tree to the spare inverters. The router
moves neighbours' pin access and jogs whatever their dont_touch mark, and its
first-net option changed nothing here. Lower layers for the touched nets
(EC4-12) took the branch off the clock, but crowded the pin layers and moved
other nets, among them the pin stubs of two clock nets, and the end moved by
up to 0.08 ps either way. A keep-out set after the global update (EC4-14)
pushed the nets that the router moved off the clocks, so the clocks' load
fell; the end rose, but so did the launch clock's lead on other paths, and
the top's fast-corner hold fell to +7.5 ps in the 3 um window. Set before the
global update (EC4-15), the keep-out also steers the global routes of the
touched nets, the router moves 78 nets besides them, the launch path's clock
nets lose 0.06 fF in all (``clknet_leaf_7`` 0.056 fF), the launch comes 0.11
ps earlier with the crosstalk terms, and hold stays at release 1.5's figure.

The same script and inputs gave different routes by make (results folder
through the build link) and by hand (an absolute folder): 63 nets differ in
EC4-14's 3 um window, and EC4-15 reads -12.929 ps by hand. The cause was not
traced; each way repeats itself, and the clean run below is the make route.

On EC4-15's layout the crosstalk judge holds the end open above its floor::

   OPEN delay row func/SS/setup: slack less crosstalk loss is -0.0130 ns at u_fabric_port.g_response_group[0].u_output_gate.u_cell/ENA (listed: ...)
   XTALK OPEN (7 listed misses)

The cost falls on the channels' ``rst_n`` pins at the top, which read +42.0,
+52.3, +56.0 and +165.7 ps less loss (E13: +44.6, +55.0, +55.5 and +165.2
ps), and on ``net23774``'s glitch, whose branch takes it to 0.275 of VDD
(release 1.5: 0.291; E13, routed anew: under the bound).

Clean checkout (runs E14 and CI22)
----------------------------------

Run E14 is ``make signoff`` at commit ccd0121 from a clean checkout with an
empty build folder, on 15 cores; a first start at 44726aa, with the keep-out
after the global update, was stopped 15 minutes in when EC4-15 moved
it. The layout lanes finished after 2,284 s; release 1.5.1's ECO 4 databases
(DEF and GDS of both levels) equal the development build's byte for byte,
the top's those of EC4-15. The whole run took 6,473 s and exits 1, because
one project check fails as before::

   SIGNOFF PASS mfe_channel_eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mfe_channel_1333_eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mfe_channel_1333_si_eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mfe_top_eco4: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mfe_top_1333_eco4: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF OPEN mfe_top_1333_si_eco4 (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, faults
   signoff: 6473 s, exit 1

In this run sign-off's proof settled the channel's survivor 96 as equivalent,
so the channel caught 14 of its 20 control mutants and passed, and the top's
levels check followed it; sign-off notes that nothing fails under the pending
row, which stays, since the proof left the mutant undecided in six of the
eight whole runs on this RTL. Every sign-off run passed its record check
against ``runs/signoff.csv``. Release 1.5.1's top reads setup +85.0 ps and
hold +8.8 ps (E13: +85.3 and +8.7 ps), power 151.53 mW and IR drop 0.75% as
before; the flat check gives setup +53.5 ps, hold +9.7 ps and clk_half's skew
99.6 ps (99.7 ps in E13). Of the project checks, 63 pass and reject their bad
inputs, and ``checks-eco4-r15`` fails on the hold buffer share (10.3% and
15.1%), which ECO 4 leaves as release 1.5 had it.

``make xtalk-si`` holds release 1.5.1 open on release 1.5's misses::

   xtalk-judge mfe_top_1333_si_eco4: delay with crosstalk loss
   Mode   Corner  Check  Endpoints  Sign-off ns  Loss ns  Less loss ns  Endpoint
   func   SS      setup  23177      0.0850       0.2901   -0.0130       u_fabric_port.g_response_group[0].u_output_gate.u_cell/ENA
   func   FF      hold   23177      0.0088       0.0448   0.0056        u_step_dispatch.g_bundle[1].bundle[286]$_DFF_P_/D
   xtalk-judge mfe_top_1333_si_eco4: glitch of the quiet nets, bound 0.25 of VDD
   Group               Nets  Worst     Worst net            Over
   reset               50    0.383914  net20880             2
   scan_en             593   0.301066  net22061             1
   scan_mode           6     0.345789  scan_mode_port23325  1
   align               22    0.326216  net23779             2
   tick_enables        487   0.263072  _07815_              2
   sram_enables        9     0.211657  net21917             0
   clock_gate_enables  160   0.553353  net23929             22
   XTALK OPEN (7 listed misses)

The top has 29 quiet nets over the bound (the scan enable net ``net22061``
counts in two groups). Release 1.5, rebuilt and measured the same way in this
session, has 28; the one more is a clock gate enable at 0.251 of VDD (0.249
in release 1.5), and ``rst_n_second``'s D net, which ECO 4 branches, stands at
0.275 against 0.291. E13 had 25: there that net, routed anew, and three
nets near the bound stood under it. ``runs/xtalk_misses.txt`` now
describes the groups as they stand. The channel holds every end at 0 or
above, with its two glitch misses open. ``signoff run --release`` was not
run.

Run CI22 is ``make ci`` at 44726aa in a fresh clone with an empty HOME,
beside the first start of E14 and E14's layouts: 38 steps passed in 986 s.
Run CI23 is ``make ci`` at 750fa12, which records E14, alone: 38 steps
passed in 1,043 s. The commits after ccd0121 change documents and run
records only.

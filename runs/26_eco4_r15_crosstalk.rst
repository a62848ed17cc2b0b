Release 1.5.1: ECO 4 within the crosstalk bars
==============================================

Release 1.5 was laid out to meet the crosstalk delay bar (*Martinique-MFE
specification*, section *Crosstalk targets*): sign-off's slack less the
coupling loss at least 0 at every end, in both modes and at all three
corners. Its channel met it, and its top missed it at one listed end, the
gating check of a fabric port output gate (-13.1 ps). Release 1.5.1 replaces
release 1.5 as a drop-in (*Martinique-MFE integration*, section *Releases
1.1.1, 1.3.1 and 1.5.1: ECO 4*), so it keeps those figures. As first built
(runs EC4-7 and E12, run record *ECO 4: the stage-1 reset hold and the room
assertions in shift*) it did not.

The regression
--------------

In the channel, ECO 4's term reads the stage's ``rst_n``, which arrives 420 ps
into the cycle at its port (the port's budget) and reaches ``rst_n_second``
through the port buffer, an HB3xp67 and a BUFx2 that hold repair added. The
plan of EC4-7 stepped back over the BUFx2 only, so the term started behind
the HB3xp67 (100 ps at the slow corner) and passed two spare cells of size 1
to ``warn``'s D, where coupling took 47 ps, 26 ps of it on the spare AO21's
net to the register. The channel's timing view then asked ``rst_n`` to
arrive 66 ps earlier at its pin than release 1.5's view did, and at the top
the repeated reset net from the stage-1 register loses 150 to 160 ps to
coupling, which release 1.5's margin had covered. On E12's layouts the
crosstalk judge, with ECO 4's rows taken off ``runs/xtalk_misses.txt``,
fails at both levels::

   FAIL delay row func/SS/setup: slack less crosstalk loss is -0.0206 ns at u_reset_align.warn$_DFFE_PP_/D
   FAIL delay row func/SS/setup: slack less crosstalk loss is -0.0180 ns at u_channel_0/rst_n
   FAIL delay row func/SS/setup: slack less crosstalk loss is -0.0086 ns at u_channel_3/rst_n
   FAIL delay row func/SS/setup: slack less crosstalk loss is -0.0077 ns at u_channel_1/rst_n

Until then one listed row held every end of its row open, so the top's three
``rst_n`` pins passed under the listing of release 1.5's clock gate enable.
The judge now keys a listed delay miss by its end and gives it a floor
(``delay:ROW@END>=FLOOR_NS``): an end below 0 that is not listed fails, and
so does a listed end below its floor. The list holds release 1.5's misses
only, with the output gate enable's floor at -13.3 ps (see below). ``make
xtalk-judge-bad`` sees a listed end fail below its floor and a row fail whose
worst end is missing from its ends below 0.

The mend
--------

The term now takes ``rst_n`` where it arrives in time: behind the port
buffer, ahead of both hold buffers. The plan's ``before_hold`` reference
steps back over every hold buffer that repair put between the register input
and its driver. In release 1.3.1 that is the one HB2xp67 that it already
passed, and release 1.3.1's databases come out byte for byte as before.

.. list-table::
   :header-rows: 1
   :widths: 8 34 20 20 18

   * - Run
     - Plan
     - Channel, setup / hold at sign-off
     - Channel, worst less loss (setup slow / hold)
     - Top
   * - EC4-8
     - ``rst_n`` ahead of both hold buffers, six spares a level
     - +66.6 / +1.2 ps
     - +9.7 ps / -5.1 ps (10 hold rows below 0)
     - not signed off
   * - EC4-9
     - as EC4-8, with a spare BUFx2 between ``rst_n`` and both inverters
     - +65.6 / +8.7 ps
     - +9.2 / +3.4 ps
     - +85.2 / +8.7 ps; gate enable -13.19 ps
   * - EC4-10
     - as EC4-9, the buffer a pad, left out where no hold buffer is
       stepped over (the top)
     - as EC4-9, byte for byte
     - as EC4-9
     - +85.3 / +8.7 ps; gate enable -13.22 ps

Without a pad the path kept 1.2 ps of hold at the fast corner, against the
early edge of coupling that release 1.5's repairs allow for; the measure took
it below 0 in every hold row (worst -5.1 ps, func at the fast corner, at
``logic_reset``'s D). The spare BUFx2 (``eco/04_reset_sample_hold_r15.spares``)
adds about 11 ps there and 29 ps at the slow corner, by the router's own
timing of the ECO. The channel's ends of
the term now read, from the crosstalk measure of EC4-9 (sign-off's slack, the
loss, and slack less loss, in ns)::

   u_reset_align.rst_n_second$_DFF_P_/D  setup  0.088438  0.029982  0.058456
   u_reset_align.warn$_DFFE_PP_/D        setup  0.099809  0.040453  0.059356
   u_reset_align.logic_reset$_DFFE_PP_/D setup  0.121969  0.032523  0.089446
   u_reset_align.logic_reset$_DFFE_PP_/D hold   0.012472  0.006800  0.005672   (fast)

``rst_n`` reaches ``warn`` and ``logic_reset`` with more slack than
``rst_n_second``, as in release 1.5, so the channel's view asks of the top
what release 1.5's did. At the top, where ``rst_n_second``'s D is the
stage-1 register's output with no hold buffer, EC4-9 also took a spare
buffer, and the top's output gate enable fell from -13.12 to -13.19 ps as the
ECO's routing moved; EC4-10 makes the buffer a pad, which the plan leaves out
where it steps over no hold buffer, so the top takes E12's six spares.

Sign-off
--------

Run SO5 is the development sign-off of release 1.5.1's two configurations
with ``--record``, the channel on EC4-9 and the top on EC4-10. The channel's
first whole run on EC4-9 caught 14 of its 20 control mutants, its proof
settling survivor 96 as equivalent; the recording run, on the same RTL, left
it undecided again (13 of 20), as did the run on EC4-8, so the count stays in
``signoff/pending`` with its 'tool:' reason.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 12 40

   * - Configuration
     - Setup, slow
     - Hold, worst
     - Power, TT
     - Verdict
   * - ``mfe_channel_1333_si_eco4``
     - +65.6 ps
     - +8.7 ps
     - 32.75 mW
     - OPEN (control mutants 13 of 20, a tool row)
   * - ``mfe_top_1333_si_eco4``
     - +85.3 ps
     - +8.7 ps
     - 151.53 mW
     - OPEN (cell area goal 5,213.6 um2; levels follow the channel)

Against run E12 the channel's setup rose from +26.8 to +65.6 ps, its worst
end back at release 1.5's ``read_data[74]`` scan input; the top's from +85.1
to +85.3 ps; hold, power and cell area stayed within 0.1 ps, 0.01 mW and
0.1 um2. The frozen check passes at both levels.

Crosstalk
---------

``make xtalk-si`` measures and judges both folders of SO5 against
``runs/xtalk_misses.txt``, which now lists release 1.5's misses only.

.. list-table::
   :header-rows: 1
   :widths: 16 30 28 26

   * - Layout
     - setup less loss, slow corner (channel / top)
     - worst hold less loss (channel / top)
     - quiet nets over 0.25 of VDD (channel / top)
   * - release 1.5 (E11)
     - +9.3 / -13.1 ps
     - +3.3 / +5.6 ps
     - 2 / 29
   * - release 1.5.1, E12
     - -20.6 / -18.0 ps
     - +3.4 / +5.7 ps
     - 2 / 25
   * - release 1.5.1, SO5
     - +9.2 / -13.2 ps
     - +3.4 / +5.6 ps
     - 2 / 25

The channel holds every end at 0 or above in both modes and at all three
corners, and the judge holds its two glitch misses open::

   XTALK OPEN (2 listed misses)

At the top the three ``rst_n`` pins have +44.6, +55.0 and +55.5 ps less
loss, and one end stays below 0, the listed output gate enable::

   OPEN delay row func/SS/setup: slack less crosstalk loss is -0.0132 ns at u_fabric_port.g_response_group[0].u_output_gate.u_cell/ENA
   XTALK OPEN (7 listed misses)

It reads -13.215 ps, against -13.117 ps in E12 and -13.1 ps in release 1.5.
The path's cells and nets, its clock nets included, are routed as in release
1.5's database; ECO 4's routing moved 130 other nets beside its own 12, and
the 0.1 ps was not traced to one of them. Its listed floor is -13.3 ps.

Clean checkout (runs E13 and CI20)
----------------------------------

Run E13 is ``make signoff`` at commit 62bc995 from a clean checkout with an
empty build folder, on 15 cores. Its layout lanes finished after 2,933 s;
every ECO 4 database (DEF and GDS of both levels of the three releases)
equals the development build's byte for byte, release 1.5.1's those of
EC4-10, and its six sign-off runs repeat the figures of SO4 and SO5, each
passing its record check. The whole run took 8,886 s and exits 1, because
one project check fails as before::

   SIGNOFF PASS mfe_channel_eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mfe_top_eco4: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mfe_channel_1333_eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mfe_top_1333_eco4: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF OPEN mfe_channel_1333_si_eco4 (not signed off): 29 passed; open: mutants; ...
   SIGNOFF OPEN mfe_top_1333_si_eco4 (not signed off): 29 passed; open: levels, goals; ...
   signoff: 8886 s, exit 1

Of the project checks, 63 pass and reject their bad inputs, and
``checks-eco4-r15`` fails on the hold buffer share (10.3% and 15.1%), which
ECO 4 leaves as release 1.5 had it. The flat check passes with setup +53.5 ps
(+51.7 ps in E12), hold +9.7 ps and clk_half's skew at 99.7 ps (99.6 ps in
E12). ``make xtalk-si`` holds release 1.5.1 open on release 1.5's misses
only: the channel's two glitch groups, and at the top the output gate enable
(-13.2 ps) and six glitch groups. The channel's control mutants count 13 of
20 again. ``signoff run --release`` was not run.

Run CI20 is ``make ci`` at the same commit in a fresh clone with an empty
HOME, beside E13's layouts: 38 steps passed in 1,339 s.

==========================
Martinique-MFE integration
==========================

Martinique-MFE is delivered as the hardened block ``mfe_top``, which contains
four placed copies of the partition ``mfe_channel``. The bridge chip carries
two engines, one for each fabric half, so you place ``mfe_top`` twice. Each
copy has its own clock pin, reset, align and fabric link. The ports, rules and
outcomes are given in *Martinique-MFE interface*, and the design and its
budgets in *Martinique-MFE specification*.

The README gives the sign-off status and the figures of the run that made
the views, and every open item stands in ``signoff/pending``.

Instantiation
=============

``mfe_top`` has no parameters that you set. The channel's ``BANKS`` is fixed
at 4 inside the block, which gives 32 operations per step and 18 SRAMs.

.. code:: systemverilog

   mfe_top u_mfe_west (
     .clk_fold            (clk_fold_west),
     .rst_n               (mfe_rst_n),
     .align               (mfe_align),
     .fab_req_valid       (req_valid),
     .fab_req_ready       (req_ready),
     .fab_req_last        (req_last),
     .fab_req_config      (req_config),
     .fab_req_context     (req_context),
     .fab_req_ticks       (req_ticks),
     .fab_req_addr        (req_addr),
     .fab_req_wdata       (req_wdata),
     .fab_req_be          (req_be),
     .fab_req_write       (req_write),
     .fab_rsp_valid       (rsp_valid),
     .fab_rsp_ready       (rsp_ready),
     .fab_rsp_last        (rsp_last),
     .fab_rsp_config      (rsp_config),
     .fab_rsp_conflict    (rsp_conflict),
     .fab_rsp_frame_error (rsp_frame_error),
     .fab_rsp_data        (rsp_data),
     .fab_rsp_updated     (rsp_updated),
     .fab_phase           (fab_phase),
     .scan_en             (scan_en),
     .scan_mode           (scan_mode),
     .scan_in             (scan_in),
     .scan_out            (scan_out)
   );

Clock and modes
===============

``clk_fold`` is the only clock pin. In functional mode it carries the
1.2 GHz fold clock (833.3 ps) from the chip PLL, and the block makes clk_half
and clk_step itself. In scan shift it carries clk_scan at 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``clk_fold``
   * - func
     - 0
     - 0
     - 833.3 ps from the PLL
   * - shift
     - 1
     - 1
     - 10 ns scan clock

``scan_mode`` and ``scan_en`` are constant in each mode and are not timed.
Other combinations are not supported. The block's constraints are kept by
level and mode in ``constraints/``.

The insertion delay from the ``clk_fold`` pin to any flop is at most 600 ps
for clk_fold and 700 ps for the divided clocks. Balance the chip's tree to the
pin. The figures below were measured on the final layout by the flat check of
run F6, which links the top with its four channels and their parasitics.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Registers
     - Slow corner
     - Fast corner
     - Limit
   * - clk_fold, all levels
     - 413 to 461 ps
     - 232 to 264 ps
     - 600 ps
   * - clk_half and clk_step, all levels
     - 431 to 495 ps
     - 239 to 272 ps
     - 700 ps
   * - skew within one clock (worst)
     - 56.9 ps (clk_half)
     - 31.8 ps (clk_fold)
     - 100 ps
   * - skew at the ends of a crossing (worst)
     - 71.4 ps
     - 29.2 ps
     - 100 ps
   * - clk_scan in shift, all registers
     - 47.1 ps
     - 31.8 ps
     - 100 ps of skew

The port budgets count from the mean clock arrival at the block's registers,
not from the pin. The block's timing views carry that arrival in their arcs,
so the fabric router's registers are balanced against the views rather than
against the pin. The channel's view gives its latest register (a clk_half
register) as its clock tree path, 70 ps after the bulk of its clk_fold
registers, and the top waits two buffers ahead of each channel's pin to meet
them.

Reset and align
===============

``rst_n`` and ``align`` are synchronous to clk_fold, with 330 ps of input
delay. Sequence them as follows:

#. Start clk_fold.
#. Drive ``rst_n`` low for at least one fold cycle (low at one rising edge).
#. Release ``rst_n``. If R is the first edge that samples it high, the
   dividers restart at phase 0 at R+4, the logic leaves reset at R+13, and the
   first request beat can be taken at R+16.

The minimum length of ``rst_n`` is one fold cycle and that of ``align`` one
fold cycle, because both are sampled at every clk_fold edge and carried
through a pipeline that clears every clock, pipeline and handshake. In release
1.1 a reset decides over an align sampled with ``rst_n`` low, and over an
align or a release followed by ``rst_n`` sampled low at the next edge.
Releases 1.0 and 1.0.1 restart the channels' dividers on an align sampled at
the same edge as a low ``rst_n``, so a channel's logic enters reset later
than the specification gives, which the top's ports do not show
(*Martinique-MFE specification*, section *Verification plan*).

At power-up, hold ``rst_n`` low from the start, and hold ``fab_req_valid`` low
until the block has sampled ``rst_n`` low. Until the block's first clk_half
edge after that sample (L+3 or L+4 in release 1.1), ``fab_req_ready`` and
``fab_rsp_valid`` are not specified. A request beat offered
before that edge can be taken and is discarded. A response beat taken up to
that edge comes from the start state, so discard it too. With releases 1.0
and 1.0.1 that edge can come later (L+5 from all ones), so keep
``fab_req_valid`` low and ignore ``fab_rsp_valid`` until the first reset has
ended and the link opens at R+16.

An align pulse lasts one fold cycle. Send the same pulse to both engines and
to the divider of each fabric router, so that all of them stay on one phase.
An align that lands on the block's phase 0 changes nothing. One that lands at
any other phase resets the logic, keeps the memories, and lets the next first
beat in 16 fold edges after the edge that sampled it. Every frame whose
response has not been taken completely is lost by a reset or an out-of-phase
align. Treat every word that a lost frame can write, and the context of a lost
config frame, as undefined until you write it again. The full edge counts and their combinations
are in *Martinique-MFE interface*, section *Reset and align*.

Descriptors and bank contents are undefined after power-up and after a scan
test, and are kept over every later reset and align. Configure every context
with a config frame before you use it.

Fabric link
===========

The fabric router abuts the block on its long south edge. All 1,280 fabric
pins are on that edge, in the order of the pin-order file
``flow/mfe_top/pin_order.txt``, which the layout keeps. The order runs west
to east and puts the lane group of each channel beneath that channel, with the
frame signals, ``fab_phase``, the clock, reset, align and the top's own scan
pins in the middle and ``clk_fold`` at the centre of the edge. The scan pins
of channel g (bits 8+4g to 8+4g+3) sit in the middle of that channel's lane
group, between lanes 4g+1 and 4g+2, close to the ends of its chains. Wire the router's pins in
the same order, so that the link needs no crossing wires.

The pin order of both levels, generated from the pin-order files, is in the
tables at the end of these notes.

Both links run at 600 MHz on the block's clk_half, with 750 ps of input and
output delay on the router's side and a ``BUFx2_ASAP7_75t_R`` driver and a
4 fF load assumed at each pin. The request link takes a first beat only at
phase 0 and a second beat only at phase 2. The response link takes a beat at
either phase.

fab_phase
---------

``fab_phase`` is a clk_half register that is 1 after a phase-0 edge and 0
after a phase-2 edge. It is timed like the other fabric outputs. The router
must launch and capture on the clk_fold edges at which the block's clk_half
rises, so use ``fab_phase`` to check its own divide-by-2, or to set it, after
every reset and align. ``fab_phase`` is correct again from the first phase-2
edge after a restart (R+6 or E+6), well before the link opens at R+16 or
E+16.

Power
=====

``mfe_top`` has one supply pair, VDD and VSS, brought out as M7 straps 0.544 um
wide at a 5.4 um pitch across the whole block. Each strap is a pin shape:
connect the chip's M8 and M9 grid to all of them, with vias at every
crossing. The M7 straps reach down to the channels' M6 straps and to the M5
straps over the schedule store, so the block has no supply pin of its own
below M7.

The static drop limit of 3% of each rail is shared out: 2% inside a channel
and 1% in the top, measured by sign-off with the supply held ideal at the M7
pin shapes. The chip's grid above M7 must stay within what is left. Run E3
measured 0.74% (5.2 mV) in the top and 0.49% (3.5 mV) in the channel, at a power
of 150.8 mW for the whole block in the workload run.

Scan
====

The block has 24 scan chains. ``scan_in[7:0]`` and ``scan_out[7:0]`` are the
top's own chains, and bits 8+4g to 8+4g+3 pass through the top to the four
chains of channel g. Every flop is on a chain, and the SRAMs are not enabled
while ``scan_en`` is 1. The top's own chains hold 1,234 flops each and each
channel's chains 493 or 494. The scan flop of the kit has only an inverted
output, so the data inverts at every flop of a chain. After the clock tree
each chain is ordered by clock leaf, so take the order of the flops from the
routed netlist in the hand-off, not from a placed one. In the RTL the scan
outputs are tied low, so the chains exist only in the stitched netlist.

To leave shift, set ``scan_en`` and ``scan_mode`` to 0, run clk_fold at
833.3 ps, and then apply a reset of at least one fold cycle. The divider
phases and all state are arbitrary until that reset.

Hand-off views
==============

The views of each handed-off release come from its ECO 4 databases.
``make signoff`` builds both levels of every release from a clean checkout,
applies the ECOs, and writes the views of releases 1.1.1, 1.3.1 and 1.5.1
into ``build/handoff_eco4_r11/LEVEL/``, ``build/handoff_eco4_r13/LEVEL/`` and
``build/handoff_eco4_r15/LEVEL/`` (``make handoff-eco4-r11`` and the like on
their own). They are build products and are not kept in the repository.
``make handoff-check-eco4-r11`` and the like check each release's views as
``make handoff-check`` checks release 1.0.1's in ``build/handoff/LEVEL/``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - ``mfe_top``
     - ``mfe_channel``
   * - GDS
     - merged layout with the four channels
     - layout of the partition
   * - LEF
     - abstract with the south-edge pins and the M7 supply straps
     - abstract with the south-edge pins and the M6 supply straps
   * - Liberty
     - timing view at the slow, typical and fast corners, each written in a
       session of its own, without a driver on any input
     - the same
   * - netlist
     - routed netlist without fill and tap cells, channels as instances
     - routed netlist without fill and tap cells
   * - SPEF
     - parasitics extracted from the routed layout with the kit's via
       resistances, as sign-off extracts them (ASAP7 has one set of RC rules,
       so one file serves every corner)
     - the same
   * - SDC
     - ``mfe_top.func.sdc`` and ``mfe_top.shift.sdc``, in ps and fF, with
       every port budget resolved to its reference register, so that they
       read without any other file
     - ``mfe_channel.func.sdc`` and ``mfe_channel.shift.sdc``, the same
   * - pin order
     - ``pin_order.txt`` and the table below
     - the same

``make handoff-check`` reads each level's netlist, SPEF and SDC into the
static timer with nothing but the kit's Liberty and the macros' views, in a
session for each mode and corner, and requires no warning about an unmatched
object and setup and hold within 1 ps of the sign-off run's figures. The
constraints pick one reference register for every corner, where sign-off
picks one a corner, so port paths can differ by up to 1 ps.

The kit's clock gate cells carry an arc condition on their enables, and the
timer then passes no clock through a gate whose test enable is held at 1, as
shift holds it. The hand-off check and the constraint writer read copies of
the kit's sequential Liberty without that condition, as sign-off does. If you
time shift in the same timer, do the same, or every gated register goes
untimed.

Both SRAM macros have a typical timing view only, which the block derates by
10%. Timing figures that rest on them, the Liberty views included, are
estimates.

Views against flat timing
-------------------------

``make handoff-compare`` times the top with the channel's Liberty views, as
sign-off does, and against flat timing of the same layout, in which each
channel is read as its netlist and parasitics. The table gives the worst
slack in ps on E3's layout (run H1), over the top's own paths and those that
cross a channel's edge. A figure marked "est." passes a memory with a
typical-only view.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, views
     - Setup, flat
     - Difference
     - Hold, views
     - Hold, flat
     - Difference
   * - func
     - slow
     - 126.3
     - 126.4 (est.)
     - -0.2
     - 9.3
     - 9.3
     - +0.0
   * - func
     - typical
     - 248.7
     - 233.6
     - +15.1
     - 8.1
     - 8.1
     - +0.0
   * - func
     - fast
     - 301.4
     - 284.5
     - +16.8
     - 6.4
     - 3.6
     - +2.7
   * - shift
     - slow
     - 6140.0
     - 6139.7
     - +0.3
     - 10.0
     - 10.0
     - +0.0
   * - shift
     - typical
     - 6312.2
     - 6316.5
     - -4.3
     - 8.3
     - 8.3
     - +0.0
   * - shift
     - fast
     - 6411.5
     - 6415.8
     - -4.4
     - 6.3
     - 2.5
     - +3.9

At the slow corner the views match flat timing within 0.3 ps. At the typical
and fast corners the views read setup up to 17 ps better, and at the fast
corner hold up to 3.9 ps better, than the flat netlist. Leave at least 4 ps of
hold margin beyond the views' figures where you time the block by its views.

Speed grade 1.333 GHz
=====================

The 1.333 GHz grade is a second layout of release 1.1 for the bridge chip's
faster bin. ``clk_fold`` runs at 750 ps, clk_half at 1.5 ns and clk_step at
3.0 ns, each with 3% setup uncertainty, and the block executes 10.67 G
operations per second. ``make layout-grade`` builds it into
``build/flow_1333`` and writes its views into ``build/handoff_1333/LEVEL/``,
with the same files as the 1.2 GHz views above. Its constraints are the same
SDC files read with ``MFE_GRADE`` set to 1333, and the hand-off SDC files
carry the grade's periods.

These are the same as in release 1.1:

- the RTL (release 1.1's, the frozen RTL with ECO 1), the function, the
  cycle counts at every port and the reset and align sequence
- the outline of both levels, every pin's name, shape, layer and place, the
  pin order, the bank and schedule store macro places and the channel row
  (sign-off's ``[frozen]`` table against release 1.1 and
  ``make grade-macros``)
- the fabric links' 750 ps on clk_half, 330 ps for ``rst_n`` and ``align``
  on clk_fold, the scan ports' budgets at the top, the supply pins and the
  power grid

These differ:

- the netlists and the routed layouts, with SLVT cells allowed in repair
  (5.1% of the channel's cells, 3.0% of the top's)
- the channel's ``scan_in`` budget inside the top, 450 ps where 1.2 GHz has
  530 ps, because the channel's own path keeps the same length in a shorter
  cycle
- the timing views, whose arcs belong to the new layout, and the power:
  35.7 mW for the channel and 167.2 mW for the top in their workload runs
  at 750 ps, against 32.3 and 151.5 mW at 833.3 ps

Use the grade's views only with the grade's GDS. Timing figures through the
SRAM macros rest on their typical views and are estimates, as at 1.2 GHz.

Release 1.3: spare cells and ECO 2
==================================

Release 1.3 is the 1.333 GHz grade laid out again with spare cells at both
levels, and ECO 2 applied to that layout as a metal-only change. It replaces
release 1.2 at 1.333 GHz. Release 1.1 at 1.2 GHz stays as it is, with review
finding E2 open there. ``make signoff`` writes release 1.3's views into
``build/handoff_eco2/LEVEL/`` from ECO 2's databases, with the same files as
the views above, and ``make handoff-check-eco2`` and
``make handoff-compare-eco2`` check them.

These are the same as in release 1.2:

- the outline of both levels, every pin's name, shape, layer and place, the
  pin order, the bank and schedule store macro places and the channel row
- the cycle behaviour of every port, edge for edge, and the reset and align
  sequence of the interface (the review's port comparisons, rows K1 to K3 of
  *Martinique-MFE design review*)
- the periods, budgets, supply pins and power grid

These differ:

- ECO 2 keeps the internal ``logic_reset`` of every reset and align stage set
  while a later reset or out-of-phase align is in the stage's pipeline (review
  finding E2, fixed for a trigger 10 or 11 edges after a start). A reset 12
  edges after a start still releases ``warn`` for two edges (row K4), as in
  every earlier release, which release 1.3.1 mends.
- The netlists and layouts hold spare cells, and the routed layouts, the
  timing views and the power figures belong to the new layout: 35.7 mW for
  the channel and 167.9 mW for the top in their workload runs at 750 ps
  (release 1.2: 35.7 and 167.2 mW), SLVT cells 9.1% of the channel's and
  3.2% of the top's, hold slack at sign-off +7.4 ps in the channel and
  +5.3 ps at the top (run EC2).

The spare cells serve a later change of metal and vias only. Every spare
gate's inputs are tied to its group's TIELO, its output is free, and it
carries ``dont_touch``. Keep that attribute in any later repair, or the
spares are removed as dead logic. The spare flops are scan flops on the
chains with ``D`` tied low; a fix that uses one takes it off its group's tie
and leaves its scan connections in place. Instance names give the group and
the type: ``spare_REGION_INDEX_TYPE_N`` for gates (``inv``, ``buf``,
``nand2``, ``nor2``, ``ao21``, ``ao22``, ``oa21``, ``oa22``, ``tiehi``),
``spare_REGION_INDEX_tielo`` for the tie cell and
``spare_REGION_INDEX_flop_CLOCK`` for a flop. ECO 2 used four gates at each
level (two ``inv`` and two ``ao21`` of the reset and align stage's groups).

.. list-table::
   :header-rows: 1
   :widths: 18 32 25 25

   * - Level
     - Region
     - Groups
     - Flops
   * - ``mfe_channel``
     - ``reset_align``, the reset and align stage
     - 2
     - 2 on ``clk_fold``
   * - ``mfe_channel``
     - ``fold_sequencer``
     - 3
     - 3 on ``clk_fold``
   * - ``mfe_channel``
     - ``grid``, 5 x 4 points, 10 left out in keep-outs and turn loops
     - 10
     - none
   * - ``mfe_top``
     - ``reset_align``
     - 4
     - 4 on ``clk_fold``
   * - ``mfe_top``
     - ``fabric_port``, 8 columns in 2 rows along the strip
     - 16
     - 16 on ``clk_fold``, 16 on clk_half
   * - ``mfe_top``
     - ``config_decoder``
     - 1
     - 1 on ``clk_fold``
   * - ``mfe_top``
     - ``grid``, 8 x 8 points, 46 left out over the channels and SRAMs
     - 18
     - none

Each group holds 3 ``INVx1``, 1 ``BUFx2``, 2 ``NAND2x1``, 2 ``NOR2x1`` and
one each of ``AO21x1``, ``AO22x1``, ``OA21x2``, ``OA22x2``, ``TIEHIx1`` and
``TIELOx1``, all RVT. The channel holds 215 spare cells and the top 583.
``make check-spares-grade`` lists every group with its place and confirms the
ties, ``dont_touch``, the chains and the reach. Release 1.2's spare-free
layout of the grade is built by ``make layout-grade`` at its release commit,
69395d5.


Release 1.4: SRAM clock gates and power recovery
================================================

Release 1.4 is ECO 3's RTL laid out anew at 1.333 GHz. It replaces release
1.3 as a drop-in: ``make signoff`` writes its views into
``build/handoff_1333_lp/LEVEL/``, with the same files as the views above, and
``make handoff-check-lp`` and ``make handoff-compare-lp`` check them.

These are the same as in release 1.3:

- the outline of both levels, every pin's name, shape, layer and place, the
  pin order, the bank and schedule store macro places and the channel row
  (sign-off's frozen check against release 1.3's base, and
  ``make lp-macros``)
- the cycle behaviour of every port, edge for edge, against release 1.1
  (``make eco3-compare``), and the reset and align sequence
- the periods, budgets, supply pins and power grid, and the spare plan with
  its regions and reach

These differ:

- Every SRAM macro is clocked through its own clock gate, which passes only
  the edges at which the macro may be enabled. In a bank that is every valid
  slot, forwarded or not, and every write edge.
- Power in the workload run at 750 ps, TT: 32.34 mW for the channel and
  149.32 mW for the whole block (release 1.3: 35.73 and 167.91 mW). By group,
  the channel is 1.37 mW clock, 3.46 sequential, 2.47 combinational and
  25.04 macro; the top's own share is 19.95 mW, of it 2.79 clock, 4.91
  sequential, 3.60 combinational and 8.66 macro.
- The netlists, routed layouts and timing views belong to the new layout.
  Sign-off's setup slack is +42.7 ps in the channel and +87.8 ps at the top,
  hold +4.5 ps and +1.1 ps (shift, fast corner).
- The channel holds 229 spare cells (release 1.3: 215), placed by the same
  plan on the new netlist; the top's 583 are unchanged in count.
- The nets into the channels and over the schedule store SRAMs carry no
  crosstalk cure buffers. Every net meets the slew and capacitance limits,
  but sign-off times no crosstalk, so include these nets in the chip's own
  noise analysis.

Release 1.5: crosstalk protection
=================================

Release 1.5 is release 1.4's RTL laid out again with protection against
crosstalk. It replaces release 1.4 as a drop-in: ``make signoff`` writes its
views into ``build/handoff_1333_si/LEVEL/``, and ``make handoff-check-si`` and
``make handoff-compare-si`` check them.

These are the same as in release 1.4: the function at every port, the
outline of both levels, every pin's name, shape, layer and place, the pin
order, the macro places (``make si-macros``), the periods, budgets, supply
pins and power grid, and the spare plan.

These differ:

- Repairs from the clock tree on were timed with the router's crosstalk
  terms. Resets, scan enables, align, tick enables and the enables of the
  SRAMs and clock gates are routed at three times the spacing with stronger
  drivers, the long ones on M4 and above (M6-M7 at the top), and clock nets
  at twice the spacing. The scan enables take repeaters in the channel; at
  the top the scan enables, resets, align and ticks do. At the top the
  drivers of the long nets feeding the schedule store SRAMs are of size 4 at
  least, and those SRAMs are clocked through ICGx5 gates 40 ps ahead of
  their registers.
- Sign-off's setup slack is +65.5 ps in the channel and +84.7 ps at the top,
  hold +8.7 ps and +8.8 ps.
- Power in the workload run at 750 ps, TT: 32.75 mW for the channel and
  151.53 mW for the whole block (release 1.4: 32.34 and 149.32 mW). The
  top's own cells take 5,214 um2 (4,892).
- The netlists, routed layouts and timing views belong to the new layout.

Crosstalk estimates
-------------------

The project measures crosstalk on each sign-off layout as an estimate, by the
method of *Martinique-MFE specification*, section *Crosstalk targets*: the
delay loss at each endpoint from the router's coupling term, and a glitch
peak on each quiet net against 0.25 of VDD, with all aggressors switching
together on a 10 ps edge. Neither is a sign-off crosstalk analysis, so keep
the block's nets in the chip's own noise and crosstalk timing analysis. The
figures of releases 1.1.1, 1.3.1 and 1.5.1 below are from run E14.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Release
     - worst setup less loss, slow corner (channel / top)
     - worst hold less loss (channel / top)
     - quiet nets over the bound (channel / top)
   * - 1.1.1
     - -129.1 / -156.5 ps
     - -30.0 / -11.3 ps
     - 34 / 293
   * - 1.3.1
     - -213.1 / -203.8 ps
     - -8.1 / -1.8 ps
     - 20 / 310
   * - 1.4
     - -135.0 / -195.4 ps
     - -31.4 / -35.9 ps
     - 26 / 184
   * - 1.5.1
     - +9.2 / -13.0 ps
     - +3.4 / +5.6 ps
     - 2 / 29

Releases 1.1.1, 1.3.1 and 1.4 carry no protection, and their figures are
reported, not met: with these estimates each of them carries setup paths at
the slow corner that coupling would take below 0, hold paths at the fast
corner and in shift, and quiet nets over the bound, mostly the tick enables,
clock-gate enables and scan enables of the top. Release 1.5.1's channel
meets the delay bar at every end, in both modes and at all three corners,
and leaves 2 quiet nets over the bound. Its top leaves one setup end below 0,
the gating check of a fabric port output gate (-13.0 ps, -13.1 ps in release
1.5), and 29 quiet nets over the bound (28 in release 1.5), 22 of them
enables of clock gates,
listed with their reasons in ``runs/xtalk_misses.txt``. ``scan_en`` settles at the top's sinks 0.88 ns
after a change at its port, reaches the channel pins after 0.84 ns and the
channel's sinks 0.34 ns after their pin, against the 10 ns of ``clk_scan``.
Run E10's top (run SI8), not released, left 63 ends below 0 (worst -76.4 ps)
and 89 quiet nets over the bound.

Releases 1.1.1, 1.3.1 and 1.5.1: ECO 4
======================================

Each of these is an earlier release with ECO 4 on its routed databases, and
replaces it as a drop-in: the outline, every pin's name, shape, layer and
place, the pin order, the macro places, the periods, budgets, supply pins and
power grid stay as they were. Use release 1.1.1 at 1.2 GHz, and release 1.3.1
or 1.5.1 at 1.333 GHz. Releases 1.1, 1.3, 1.4 and 1.5 are no longer handed
off.

These differ:

- A reset first sampled 12 edges after a reset release or an out-of-phase
  align (R+12 or E+12), before the logic has left reset, now extends the
  reset as *Martinique-MFE interface*, section *Reset and align*, states:
  ``fab_req_ready`` stays 0 until R2+14 of the later reset, and the first beat
  is taken at R2+16. Earlier releases let ``warn`` fall for two edges there,
  so ``fab_req_ready`` rose at R+14 and a beat taken at R+16 was discarded
  (review row K4). The top bench's reset test checks it at both periods.
- The fabric port's room assertions rest from scan shift until the next
  reset has acted, so a simulation of the RTL with traffic on the link in
  shift no longer stops there. No netlist changes for this.
- Releases 1.3.1 and 1.5.1 build the term from six spare cells at each level,
  and release 1.5.1's channel from seven, with metal and vias only: no cell
  is added, removed, moved or resized. In the channel the term reads
  ``rst_n`` behind its port buffer, ahead of the hold buffers of
  ``rst_n_second``; in release 1.5.1 a spare buffer stands between that net
  and the term, for hold against coupling. At release 1.5.1's top the ECO's
  wires keep off the clock tree above its spares, so its crosstalk figures
  are those of release 1.5 or better at every end below 0. Release
  1.1.1 adds the synthesized cones of ``logic_reset`` and ``warn`` (13 cells in
  the channel, 9 at the top) in place of ECO 1's (7 and 4 removed), with every
  other cell in place.
- Sign-off's figures of the new databases (run E14): setup +39.1 ps in the channel and
  +61.3 ps at the top in release 1.1.1, +36.2 and +49.7 ps in release 1.3.1,
  +65.6 and +85.0 ps in release 1.5.1; hold +1.0 and +6.0 ps, +7.4 and +5.3
  ps, +8.7 and +8.8 ps. Power and cell area stay those of the earlier
  releases. In release 1.1.1 the top's worst setup path now ends at a
  channel's ``rst_n`` pin, whose timing view carries the new cone.

What is open
============

Sign-off's whole runs pass at both levels (README, run E3), but release 1.0
does not pass the release bars: at a release the channel's control mutants
count only the top's bench, which catches 13 of 20. These points remain for
the chip team:

- Two bench cases fail against the frozen RTL and are listed misses of
  releases 1.0 and 1.0.1: ``rst_n`` and an out-of-phase align sampled at the
  same edge, inside a channel, and reset with align at the very first edge
  from the all-ones state. The second shows at the top's ports, where
  ``fab_req_ready`` and ``fab_rsp_valid`` fall at L+5 instead of L+3 or L+4
  and a request beat held on the link is taken at L+5 and dropped. Release
  1.1 fixes both with ECO 1, and both pass on the patched RTL. With 1.0 or
  1.0.1, keep ``rst_n`` and ``align`` apart by one fold cycle, and follow the
  power-up sequence under *Reset and align* above.
- Both SRAM macros have typical timing views only, so every figure through
  them is an estimate with a 10% derate.
- Hold slack at the fast corner is 1 to 9 ps at sign-off, with a 5% derate
  and 8 ps of hold uncertainty. Keep at least those in the chip's timing of
  the block.
- The views were written from the router's extraction, which reads about 8%
  more wire capacitance than sign-off's. Clock-to-output arcs of the views
  are up to 14 ps slower at the slow corner than the sign-off extraction
  would give, which errs on the side of setup.
- Releases 1.1 to 1.5 let a reset sampled 12 edges after a reset release or
  an out-of-phase align (R+12 or E+12) open the request link for a beat that
  is discarded (review row K4). Releases 1.1.1, 1.3.1 and 1.5.1 mend it. With
  an earlier release, do not let ``rst_n`` fall so that it is first sampled
  low exactly 12 fold cycles after the previous release or out-of-phase
  align.
- Release 1.4 stands at SIGNOFF OPEN: sign-off's benches catch 13 of the
  channel's 20 control mutants against a bar of 14. One survivor only opens
  an SRAM clock gate wider, which no port shows; the project's gate watch
  catches it (review row P7). Release 1.4's top carries no crosstalk cure
  buffers, so include its strip nets in the chip's noise analysis.
- Release 1.5.1's channel passed sign-off in run E14, but in most whole runs
  its benches catch 13 of its 20 control mutants against a bar of 14, because
  sign-off's proof leaves survivor 96 undecided on this RTL, a mutant that
  changes no output and that ``make hold-count-proof`` proves equal (review
  row L5). Its top stands at SIGNOFF OPEN: its cells miss their area goal
  (5,214 against 5,000 um2), which is listed in ``signoff/pending``. The
  crosstalk estimates leave one setup end at the top below 0 (-13.0 ps, a
  clock gate's enable) and 29 quiet nets over the glitch bound, which the
  chip's own crosstalk analysis must confirm or clear. Its hold buffers exceed
  a tenth of the placed cells (10.3% in the channel, 15.1% at the top).
  clk_half's skew in flat timing at the slow corner is 99.6 ps (run E14), within the
  100 ps that the crossings assume.

Pin order
=========

.. include:: generated/pin_order_mfe_top.rst

.. include:: generated/pin_order_mfe_channel.rst

==========================
Martinique-MFE integration
==========================

Martinique-MFE is delivered as the hardened block ``mfe_top``, which contains
four placed copies of the partition ``mfe_channel``. The bridge chip carries
two engines, one for each fabric half, so you place ``mfe_top`` twice. Each
copy has its own clock pin, reset, align and fabric link. The ports, rules and
outcomes are given in *Martinique-MFE interface*, and the design and its
budgets in *Martinique-MFE specification*.

The design is not signed off yet. The README gives the current sign-off
status, and every open item is listed in ``signoff/pending``.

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
pin, and use the insertion that the block's timing views report when you
balance the fabric router's registers against the block.

Reset and align
===============

``rst_n`` and ``align`` are synchronous to clk_fold, with 330 ps of input
delay. Sequence them as follows:

#. Start clk_fold.
#. Drive ``rst_n`` low for at least one fold cycle (low at one rising edge).
#. Release ``rst_n``. If R is the first edge that samples it high, the
   dividers restart at phase 0 at R+4, the logic leaves reset at R+13, and the
   first request beat can be taken at R+16.

An align pulse lasts one fold cycle. Send the same pulse to both engines and
to the divider of each fabric router, so that all of them stay on one phase.
An align that lands on the block's phase 0 changes nothing. One that lands at
any other phase resets the logic, keeps the memories, and lets the next first
beat in 16 fold edges after the edge that sampled it. Every frame whose
response has not been taken completely is lost by a reset or an out-of-phase
align, and you must resend it. The full edge counts and their combinations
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

Scan
====

The block has 24 scan chains. ``scan_in[7:0]`` and ``scan_out[7:0]`` are the
top's own chains, and bits 8+4g to 8+4g+3 pass through the top to the four
chains of channel g. Every flop is on a chain, and the SRAMs are not enabled
while ``scan_en`` is 1. The top's own chains hold 1,234 flops each and each
channel's chains 493 or 494. The scan flop of the kit has only an inverted
output, so the data inverts at every flop of a chain. In the RTL the scan
outputs are tied low, so the chains exist only in the stitched netlist.

To leave shift, set ``scan_en`` and ``scan_mode`` to 0, run clk_fold at
833.3 ps, and then apply a reset of at least one fold cycle. The divider
phases and all state are arbitrary until that reset.

Hand-off views
==============

``make layout`` builds both levels from a clean checkout, and
``make handoff`` collects their views into ``build/handoff/LEVEL/``, with the
pin-order file of each level. They are build products and are not kept in
the repository.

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
     - abstract with the south-edge pins
     - abstract with the south-edge pins and M6 supply straps
   * - Liberty
     - timing view, slow, typical and fast corners
     - timing view, slow, typical and fast corners
   * - netlist
     - routed netlist, channels as instances
     - routed netlist
   * - SPEF
     - extracted parasitics of the top (ASAP7 has one set of RC rules, so one
       file serves every corner)
     - extracted parasitics of the partition
   * - SDC
     - func and shift modes
     - func and shift modes

Both SRAM macros have a typical timing view only, which the block derates by
10%. Timing figures that rest on them, the Liberty views included, are
estimates.

Not signed off
==============

The design is not signed off. Until one run of the full sign-off passes at
both levels with the project's own checks, the hand-off views are working
views, and their figures are those of the best routed database. The README
gives the status and the figures against the targets.

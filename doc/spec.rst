============================
Martinique-MFE specification
============================

Martinique-MFE is the memory folding engine of the FPGA-prototyping bridge
chip. The narrow memories of a prototyped design (1 to 4 bytes wide, up to 256
deep, on mixed user clocks) are packed side by side into 64-bit SRAM words, and
the engine executes 32 user memory port operations in every 300 MHz emulation
step (9.6 G operations per second). A step is four cycles of the 1.2 GHz fold
clock. The macros have no write mask, so every port operation is a
read-merge-write pair in one bank.

The block is built in ASAP7 and signed off at the slow corner (SS, 0.63 V,
100 C). It has two levels: the top level ``mfe_top`` and four placed copies of
one hardened partition, ``mfe_channel``. The bridge chip carries two engines,
one for each fabric half.

The behaviour at the ports, which you verify against, is given in
*Martinique-MFE interface*. This document gives the design behind it.

Data flow
=========

The fabric sends one step as a frame of two request beats on a valid/ready
link at 600 MHz. The first beat carries the context index, the 16-bit
domain-tick vector and operations 0 to 15. The second beat carries operations
16 to 31. User clocks arrive as tick enables, not as clocks.

The top reads the 32 slot descriptors of the context from the schedule store
and sends each channel a step bundle: its 8 operations, their 8 descriptors,
the tick vector and a valid bit. An operation executes only if the tick of its
descriptor's domain is set in that step.

In the channel, the fold sequencer binds every executing operation to a bank
slot. Each bank has two slots per step, and each slot is a read-merge-write
pair of two fold cycles. The pair reads the 64-bit word, rotates the write data
to the field's byte position, merges the enabled bytes and writes the word
back in the next fold cycle. When two consecutive pairs of a bank address the
same word, the second one takes the first one's merged word from a forwarding
register and does not read the macro. The read unpack extracts the field,
applies the port's read-during-write mode and returns the result zero-extended
to 32 bits with an updated bit. The top collects the 32 results and returns
them as a frame of two response beats.

Configuration uses the same two-beat frame with the config bit set. The data
field of each lane carries the descriptor of the operation slot that the lane
carries in an operation frame, so one config frame writes all 32 descriptors
of one context. Every frame, including a config frame and a frame that is
dropped for a framing error, gets one response pair in order, unless a reset
or an out-of-phase align discards it first.

The engine holds no port output state, because one lane carries a different
port in each context. The fabric holds each port's output register and loads it
where the updated bit is set.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 10 48 20

   * - Unit (instance)
     - Level
     - Function
     - Clock
   * - ``mfe_fabric_port`` (``u_fabric_port``)
     - top
     - request capture, frame checking, response buffer and response beats,
       ``fab_phase``
     - clk_half, clk_fold
   * - ``mfe_config_decoder`` (``u_config_decoder``)
     - top
     - config frames into schedule store writes
     - clk_fold
   * - ``mfe_schedule_store`` (``u_schedule_store``)
     - top
     - two 64x256 SRAMs (``u_sram_0``, ``u_sram_1``), descriptor reads
     - clk_fold
   * - ``mfe_step_dispatch`` (``u_step_dispatch``)
     - top
     - step bundles to the four channels
     - clk_step
   * - ``mfe_channel`` (``u_channel_0`` to ``u_channel_3``)
     - top
     - the hardened partition, 8 operations per step
     - own clocks
   * - ``mfe_clock_divider`` (``u_clock_divider``)
     - both
     - phase counter, clk_half (and clk_step in the top), scan clock mux
     - clk_fold
   * - ``mfe_reset_align`` (``u_reset_align``)
     - both
     - reset and align pipeline to the divider and all logic
     - clk_fold
   * - ``mfe_fold_sequencer`` (``u_fold_sequencer``)
     - channel
     - bundle capture, tick check, bank slot binding, conflicts
     - clk_fold
   * - ``mfe_merge_bank`` (``u_bank_0`` to ``u_bank_3``)
     - channel
     - one 256x64 bank (``u_sram``), rotation, byte merge, forwarding, own
       clock gate (``u_clock_gate``)
     - clk_fold
   * - ``mfe_read_unpack`` (``u_read_unpack``)
     - channel
     - field extraction, read-during-write mode, updated bits
     - clk_fold, clk_half

SRAMs, clock gates and clock muxes stand behind wrappers (``mfe_sram_256x64``,
``mfe_sram_64x256``, ``mfe_clock_gate``, ``mfe_clock_mux``), one module per
file. The wide registers of the top load through ``mfe_clock_gate`` instances
rather than hold multiplexers, and every bank pipeline has its own clock gate
with ``scan_en`` on its test enable.

The channel has the parameter ``BANKS`` (3 to 5 accepted, 4 planned).
Operations per step are 8 x ``BANKS`` and the SRAM count is 4 x ``BANKS`` + 2.
Only ``BANKS`` = 4 gives 32 operations per step and 18 SRAMs, so the top never
overrides it, and a size estimate that proves wrong is corrected in the size
table below rather than by changing ``BANKS``.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 16 18 10 14 42

   * - Use
     - Macro
     - Count
     - Size (um)
     - Notes
   * - schedule store
     - ``fakeram7_64x256``
     - 2 (top)
     - 33.25 x 46.80
     - SRAM 0 holds channels 0 and 1, SRAM 1 channels 2 and 3. 521 signal
       pins, all on the west edge on M4.
   * - bank
     - ``fakeram_256x64``
     - 4 per channel, 16 in all
     - 16.72 x 42.00
     - Packed user memory. 139 signal pins, all on the west edge on M4.

Both macros are single-port and have a typical timing view only. Timing takes
a 10% derate on them, and every figure that rests on them is an estimate. The
kit has no usable simulation model for either, so the project's own
behavioural models stand behind the wrappers (``rtl/macros/``, not
synthesized). With the chip enable set, a rising clock returns the old word of
the address, also on a write, and a write replaces the whole word. With the
chip enable low the read data hold. Memory starts unknown.

The wrappers hold the chip enable low while ``scan_en`` is set and while the
level's ``warn`` is set, so a scan shift, a reset or an out-of-phase align
never writes a bank or the schedule store. Contents are kept over reset.

From release 1.4 (ECO 3) each wrapper also gates its macro's clock with an
integrated clock gate. The macro's clock pin draws the same energy at every
edge, whether or not the chip enable is set, so the gate passes only the edges
at which the macro may be enabled. Its enable is the wrapper's
``clock_enable`` with the same ``scan_en`` and ``warn`` terms as the chip
enable, and ``scan_en`` is its test enable. ``clock_enable`` is set wherever
the chip enable's own term is: in a bank it is ``slot_valid`` at a read edge
and ``write_pending`` at a write edge, which leaves out the late
``slot_forward`` and lets a forwarded slot clock the macro with its chip
enable low. In the schedule store it is the macro's enable itself. The chip
enable is unchanged, so every port keeps its cycle behaviour.

Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - Source
   * - clk_fold
     - 833.3 ps
     - block pin ``clk_fold``, from the chip PLL
   * - clk_half
     - 1,666.6 ps
     - divide-by-2 of clk_fold, one divider in the top and one in each channel
   * - clk_step
     - 3,333.2 ps
     - divide-by-4 of clk_fold, from the top's divider only (the channels
       have no clk_step)
   * - clk_scan
     - 10 ns
     - the same pin ``clk_fold`` in scan shift, replacing all three

Fold edges are numbered, and the edges of step n are 4n to 4n+3. Each divider
holds a two-bit counter ``phase`` on clk_fold that holds p after edge 4n+p. It
counts up modulo 4 and loads 0 at the edge after ``restart``. It keeps
counting while reset is asserted, so registers on the divided clocks see the
reset.

clk_half is the register ``half_q``, which is 1 while the phase is 0 or 2.
clk_step is the register ``step_q``, which is 1 while the phase is 0 or 1. Both
are clk_fold registers and feed a clock mux (``u_half_mux``, ``u_step_mux``,
each a kit cell ``u_cell``) that selects clk_fold when ``scan_mode`` is 1. The
generated clocks are defined on the mux outputs. clk_half therefore rises at
the edges that load phase 0 and 2, and clk_step at the edges that load phase 0.

No false path, multicycle path or clock group is set among clk_fold, clk_half
and clk_step. Every crossing between them is timed as one fold cycle.

Reset and align
---------------

``rst_n`` (active low) and ``align`` (active high) are synchronous to clk_fold.
The same module ``mfe_reset_align`` serves both levels. The top registers both
pins once (stage 1). The stage-1 registers feed the top's own
``mfe_reset_align`` and the ``rst_n`` and ``align`` ports of all four channels,
and each ``mfe_reset_align`` registers them again (stage 2). All five dividers
therefore act on the same fold edge. Every reset in the design is synchronous,
because the ASAP7 scan flops have no asynchronous reset.

A trigger is ``rst_n`` low at stage 2 or an out-of-phase align at stage 2. An
align is in phase when its stage-1 sample falls on an edge that loads phase 0.
It changes nothing. An align at any other phase would shorten a step, so the
block treats it as a reset of its logic and keeps the memories.

A trigger sets ``warn``, which clears ``fab_req_ready`` and ``fab_rsp_valid`` at
the next clk_half edge and blocks every SRAM chip enable at both levels.
``warn`` is held until the logic leaves reset. ``logic_reset`` is the
synchronous reset of all other logic. It is held for 8 fold cycles after the
divider restart, so every clk_half register sees at least four edges in reset
and every clk_step register at least two, from any start state.

The divider restart is the output ``restart`` of the stage. A reset restarts
the dividers once, at its end, and an out-of-phase align restarts them four
edges after its stage-1 sample. Release 1.1 (ECO 1) adds two rules to the
stage, and in both the reset decides:

* An align sampled while ``rst_n`` is low restarts nothing, because the reset
  decides.
* A restart whose cause (an out-of-phase align, or the stage-1 edge R of a
  release) is followed by ``rst_n`` sampled low at the next edge is dropped,
  and the later reset decides. Restarts left in the pipeline by the start
  state are dropped in the same way once ``rst_n_third`` is low, so the first
  clk_half edge after L+2 comes at L+3 or L+4 from any start state.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Register
     - Loaded at every fold edge with
   * - ``rst_n_second``, ``align_out_of_phase``
     - the stage-2 samples, the align only when the phase is not 0
   * - ``rst_n_third``, ``trigger_third``
     - ``rst_n_second`` and the trigger, one edge later
   * - ``trigger_fourth``
     - ``trigger_third``
   * - ``restart_third``
     - ``rst_n_second`` and either the out-of-phase align or a low
       ``rst_n_third`` (the release)
   * - ``restart_fourth``
     - ``restart_third``
   * - ``hold_count``
     - 8 when ``restart_fourth`` is 1, otherwise its value minus 1 down to 0
   * - ``warn``, ``logic_reset``
     - their next values, at the edges given below

``restart`` is ``restart_fourth`` AND ``rst_n_third``, which drops a restart
when ``rst_n`` is sampled low at the edge after its cause. A dropped restart
still loads ``hold_count``, so ``logic_reset`` stays 1 until the trigger of
the later reset arrives. In releases 1.0 and 1.0.1 the output ``restart`` was
the register that is now ``restart_fourth``, and ``restart_third`` took the
align or the release whatever the level of ``rst_n``. The ECO adds no
register.

Release 1.3 (ECO 2, on the 1.333 GHz grade) adds a hold term to the next
value of ``logic_reset``: it stays 1 while it is 1 and a later trigger is in
stage 2 or 3 (``trigger`` or ``trigger_third``). Without it, a reset or an
out-of-phase align sampled 10 or 11 edges after an earlier start (R or E)
let ``logic_reset`` fall for two or three edges, because the earlier hold ran
out before the later trigger reached ``trigger_fourth``. ``warn_next``
already holds both triggers, so ``warn`` is unchanged, and every port keeps
release 1.1's behaviour, edge for edge. The term never raises
``logic_reset``, and ECO 2 adds no register either.

The table gives the exact edges. L is the first stage-1 edge that samples
``rst_n`` low, R the first stage-1 edge after it that samples ``rst_n`` high,
and E the stage-1 edge that samples an out-of-phase align.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Event
     - Reset
     - Out-of-phase align
   * - stage-1 sample
     - L (low), R (first high)
     - E
   * - stage-2 sample, trigger seen
     - L+1
     - E+1
   * - ``warn`` loaded 1, SRAM enables blocked from the next edge
     - L+2 or L+3 (the first odd-phase edge)
     - E+2 or E+3 (the first odd-phase edge)
   * - ``fab_req_ready`` and ``fab_rsp_valid`` cleared
     - the clk_half edge after ``warn`` rises
     - the clk_half edge after ``warn`` rises
   * - ``logic_reset`` loaded 1
     - L+4, L+5 or L+6 (the first odd-phase edge from L+4)
     - E+5
   * - dividers load phase 0 (``restart``)
     - R+4
     - E+4
   * - ``logic_reset`` and ``warn`` loaded 0
     - R+13
     - E+13
   * - first ``fab_req_ready`` decided
     - R+14
     - E+14
   * - earliest first beat accepted
     - R+16
     - E+16

``warn`` and ``logic_reset`` change only at edges that load phase 1 or 3, so
registers on clk_half and clk_step never see them change at their own edge.
This does not carry over to the clk_fold registers that ``logic_reset``
clears. Their clear lands at the next edge, which loads phase 0 or 2 and
raises clk_half (see *Crossing order* below). ``logic_reset`` rises at L+6
after a reset of minimum length sampled at an edge that loads phase 0 or 2,
because its restart edge L+5 loads phase 0 instead of the odd phase. This
holds for releases 1.0 and 1.0.1 as well, whose specification gave L+4 or L+5.
A later trigger starts the count again, so the logic leaves reset 9 fold
cycles after the last restart. The minimum length of ``rst_n`` is one fold
cycle, low at one rising edge of clk_fold. The stretch above then clears every
clock, pipeline and handshake. The port view of reset and align, with the
outcomes of every combination, is in *Martinique-MFE interface*, section
*Reset and align*.

Crossing order
--------------

In the layout, a register on clk_half or clk_step samples a clk_fold register
as it was before their common edge. In a zero-delay simulation the divided
clocks rise a delta after clk_fold, so the same register samples the value
after the edge. The two agree as long as a clk_fold register never changes at
an edge where a divided clock that samples it rises. Most clk_fold registers
that feed a divided clock load only at edges that load an odd phase. Where one
does change at a divided edge, the change must be harmless in both orders:
every register that captures it is cleared at that edge, carries data that a
valid cleared there marks as unused, or sits behind a clock gate that is
closed there.

The timer lists the start registers of every clk_fold to clk_half and clk_fold
to clk_step path in the synthesized netlists of release 1.1, with the
functional constraints. The top is synthesized with the channel as a black
box, so each level lists its own registers.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Level
     - Divided clock
     - Start flops and macros
     - RTL registers
     - Start and capture pairs
   * - ``mfe_channel``
     - clk_half
     - 636
     - 22
     - 25,526
   * - ``mfe_top``
     - clk_half
     - 4,258
     - 36
     - 8,574
   * - ``mfe_top``
     - clk_step
     - 515
     - 5
     - 1,028

The testbench watches each listed register in the RTL runs. A register that
changes at a fold edge where its divided clock rises fails the run, unless an
exception names it and the exception's condition held before that edge. A bit
that was unknown before the edge, and edges in scan mode, are not judged. Four
exceptions cover every change that the benches reach. Each holds at every
change in every run of both benches.

.. list-table::
   :header-rows: 1
   :widths: 20 24 26 30

   * - Exception
     - Registers
     - Condition before the edge
     - Why the change is harmless
   * - ``result_window_reset`` (channel, clk_half)
     - ``result_window`` of the read unpack
     - ``logic_reset``, or the bank binding clear (``result_valid``,
       ``result_conflict`` and every updated bit 0)
     - ``logic_reset`` clears it at the first clk_half edge of a reset, where
       ``read_valid``, ``read_updated`` and ``read_conflict`` are cleared
       too. It sets again at the first clk_half edge after the reset, where
       the binding still routes nothing.
   * - ``binding_reset`` (channel, clk_half)
     - the pair 0 and pair 1 fields, ``result_valid`` and
       ``result_conflict`` of the fold sequencer
     - ``logic_reset``, at this and at the next clk_half edge
     - The clear lands at the first clk_half edge of a reset. The read
       unpack's results are cleared there, and ``first_field`` and
       ``read_data`` only reach the pins under ``read_valid``, which stays 0
       at the next clk_half edge.
   * - ``response_pointer_reset`` (top, clk_half)
     - ``write_pointer`` of the fabric port
     - ``logic_reset``, at this and at the next clk_half edge
     - Every response register that compares the pointers is cleared at that
       edge, and the hold and output beats only reach the pins under
       ``fab_rsp_valid``, which stays 0.
   * - ``descriptor_write`` (top, clk_step)
     - the read data of both schedule store macros
     - a macro write, with no operation frame
     - A config frame writes {context, 1} at the edge that loads phase 0, and
       the read port then shows the old word. That frame launches no bundle,
       so the bundle registers keep their clock gate closed.

The exceptions are also checked against the list: every register that
captures an excepted register must be named in its exception, and each one
named as cleared must have a path from ``logic_reset`` in the same list. A
clear that the simulation order hides, such as the clear of ``read_valid``,
is invisible in zero-delay simulation, so only this structural check can find
it missing.

At every change that an exception excuses, the watch also asserts the
exception's claims. Every register named as cleared that the changed register
reaches must read 0 after that edge (``read_select`` reads its clear value
0001), and the valid named behind the data registers (``read_valid`` in the
channel, ``fab_rsp_valid`` at the top) must read 0 after that edge and after
the next edge of the same clock. A clear that stays in the netlist but is
gated by another term therefore fails the run wherever its register holds a
nonzero value through that edge, as ``read_pointer`` does at the top. Where
the register's own input is already cleared in zero-delay order, as for
``read_valid``, a gated clear still reads 0 there, and neither check finds it.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clock on ``clk_fold``
   * - func
     - 0
     - 0
     - clk_fold, 833.3 ps
   * - shift
     - 1
     - 1
     - clk_scan, 10 ns

Other combinations are not timed. Every flop is on a scan chain. The top has
8 chains of its own, and each channel has 4, which pass through the top.
Leaving shift mode needs a reset of minimum length after ``scan_mode`` falls,
because the divider phases and all state are then arbitrary.

Step schedule
=============

The table gives every edge of the frame of step n without backpressure. The
first beat arrives at 4n and the second at 4n+2. Consecutive frames overlap,
so at full rate each edge also carries the events of steps n-3 to n+3.

.. list-table::
   :header-rows: 1
   :widths: 12 58 14 16

   * - Edge
     - Event
     - Clock
     - Where
   * - 4n
     - first request beat captured, ``fab_req_ready`` set for the second beat
     - clk_half
     - top
   * - 4n+1
     - schedule store reads ``{context, 0}`` in both SRAMs
     - clk_fold
     - top
   * - 4n+2
     - second request beat captured, schedule store reads ``{context, 1}``,
       the ``{context, 0}`` words are held in a register, ``fab_req_ready``
       for the next first beat is decided
     - clk_half, clk_fold
     - top
   * - 4n+3
     - ``{context, 0}`` written in both SRAMs (config frame only)
     - clk_fold
     - top
   * - 4n+4
     - step bundles launched to all four channels, ``{context, 1}`` written
       in both SRAMs (config frame only)
     - clk_step, clk_fold
     - top
   * - 4n+5
     - bundle captured, operations bound to bank slots
     - clk_fold
     - channel
   * - 4n+6
     - pair 0 reads in every bank
     - clk_fold
     - channel
   * - 4n+7
     - pair 0 writes
     - clk_fold
     - channel
   * - 4n+8
     - pair 1 reads
     - clk_fold
     - channel
   * - 4n+9
     - pair 1 writes
     - clk_fold
     - channel
   * - 4n+10
     - channel results launched
     - clk_half (channel)
     - channel
   * - 4n+11
     - results captured into the response buffer
     - clk_fold
     - top
   * - 4n+12
     - first response beat launched
     - clk_half
     - top
   * - 4n+13
     - no event of this frame
     -
     -
   * - 4n+14
     - first response beat taken if ``fab_rsp_ready`` is 1, second response
       beat launched
     - clk_half
     - top

The bank cycles of consecutive steps abut (4n+6 to 4n+9, then 4n+10 to
4n+13), so every bank is busy in every fold cycle at full rate. The schedule
store is busy at 4n+1 to 4n+4 of a config frame, and the next frame reads at
4n+5 and 4n+6, so a context can be used in the frame right after its config
frame.

Results leave the block at most three steps after the last beat (the second
response beat is launched at 4n+14, twelve fold edges after 4n+2). This
leaves no spare cycle in the schedule.

If the second beat is late, the first beat waits, ``fab_req_ready`` stays low
at phase 0, the schedule store reads repeat at 4m+1 and 4m+2 of every step m,
and the bundle is launched at the clk_step edge after the second beat
arrives. A bundle carries valid only when both beats of an operation frame are
in. Config frames and dropped frames send a bundle without valid, and the
channels then have no bank activity.

Floorplan
=========

Top
---

The top is about 3:1. The four channels sit in a row along the north side,
with plain channels of at most 10 um between them. A strip along the south
edge holds the fabric port, the step dispatch registers of each channel
beneath that channel, and in the middle the config decoder, the schedule
store, the divider and the reset pipeline. The fabric pins are on the long
south edge in the order of the pin-order file, with each lane group beneath
its channel.

SRAM 0 is placed left of centre in R0 with its pins facing west, towards
channels 0 and 1. SRAM 1 is placed right of centre mirrored (MY) with its pins
facing east, towards channels 2 and 3. Only the address and control nets then
cross a macro. The top routes on M1 to M7 and carries M7 straps over the
channels, which reach the channels' M6 supply straps.

Channel
-------

The channel is near square and sized for 56% utilization, counting standard
cells and macros over the core area. The four banks are flush with the north
edge in two mirrored pairs. In each pair the west bank is mirrored (MY) and
the east bank is R0, so both face a shared merge-logic channel between them.
The fold sequencer and the read unpack sit between the banks and the pins.
Every top-facing pin is on the south edge, on the vertical layers M3 and M5,
with the clock pin at the centre. The channel routes on M1 to M6, and its
supply pins are M6 straps.

Spare cells
-----------

The 1.333 GHz grade carries spare cells at both levels, so that a late
functional fix is a change of metal and vias only. They are placed in groups.
Each group is tied low by its own TIELO and holds the gates below, every one
with ``dont_touch`` so that repair neither removes nor resizes it. A group
beside a control unit also owns one scan flop on each clock of that unit's
registers. The flops have no ``dont_touch``, so that the tree builder gives
each a leaf of its clock, and the scan stitch puts them on the chains with
their data input tied, where the shift simulation covers them.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Cell
     - In each group
     - Use
   * - ``INVx1``
     - 3
     - polarity, and the second half of AND, OR and inverted AND-OR gates
   * - ``BUFx2``
     - 1
     - a longer reach or a delay
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - any two-input function, with the inverters
   * - ``AO21x1``, ``AO22x1``
     - 1 each
     - a set or hold term on a next-state function
   * - ``OA21x2``, ``OA22x2``
     - 1 each
     - an enable or clear term on a next-state function
   * - ``TIEHIx1``
     - 1
     - a constant 1 for a reconnected input
   * - ``TIELOx1``
     - 1
     - ties the group's inputs, and gives a constant 0
   * - ``SDFHx1``
     - 1 per clock of the unit, beside control units only
     - a register: ``clk_fold`` in the channel, ``clk_fold`` at the top's
       reset stage and config decoder, ``clk_fold`` and clk_half at the
       fabric port

The mix follows from the two sizing cases. ECO 1's patch added 7 inverters,
2 AO32, 2 AND2, 1 OAI21, 3 OA21, 2 OR2 and 1 AND5 gate in the channel and
renamed one flop in place. Written in the spare mix, an AO32 is a NAND2, an
inverter and an AO22, an AND2 or OR2 is a NAND2 or NOR2 with an inverter, an
OAI21 is an OA21 with an inverter, and an AND5 is three NAND2, one NOR2 and an
inverter. ECO 1 then needs 31 spare gates: 15 inverters, 7 NAND2, 3 NOR2,
4 OA21 and 2 AO22, about five groups. A first sketch of E2's fix needs two
inverters and two AO21 gates. So at least five groups lie within reach of
the reset and align stage at both levels, and every control register has a
spare of every type within reach. No clk_half spare flop is planned in the
channel and no clk_step spare flop at the top, because no control unit runs
on those clocks there.

Each place is found by query after global placement, from the placed
registers of each unit, in two ways:

- Beside the control units. The box of each unit's registers is cut into
  equal columns and rows, and a group goes at the middle of the registers in
  each cell: two groups at the reset and align stage and three at the fold
  sequencer in the channel, four at the reset and align stage, sixteen along
  the fabric port (eight columns in two rows) and one at the config decoder
  in the top. A group's flop on a clock goes at the middle of that clock's
  registers in the same cell of that clock's own box, among that clock's
  leaves.
- On a regular grid over the core, 5 x 4 points in the channel (20.0 x
  21.5 um) and 8 x 8 at the top (53.2 x 17.7 um), with gates only. A point
  inside a macro's keep-out (its halo plus 2 um) or inside a turn loop's box
  (the cells that are both in the forward cone of a bank's read data and in
  the backward cone of its write data, plus 2 um) is left out: 10 of 20 in
  the channel and 46 of 64 at the top, which leaves the grid over the rows.

The grid holds no flops. A flop of each clock at every grid point hangs far
from that clock's registers, and in the first layout of the base it
stretched the top's trees: ``clk_fold`` insertion grew by 60 ps, clk_half
fell 58 ps behind it after global routing, and hold repair took 4,974
buffers, 13.8% of the placed cells.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Groups
     - Spare cells
     - Share of placed cells
   * - ``mfe_channel``
     - 15 (5 at the control units, 10 on the grid)
     - 215 (195 gates, 15 ties, 5 flops)
     - 1.5% of 13,908 (run G5)
   * - ``mfe_top``
     - 39 (21 at the control units, 18 on the grid)
     - 583 (507 gates, 39 ties, 37 flops)
     - 1.8% of 33,162 (run G5)

.. image:: images/spares_mfe_channel.png
   :alt: Spare cells of the channel: groups at the reset stage, the fold sequencer and on the grid

The picture shows the channel of release 1.3 (run EC2, ``make
spare-pictures``): free spare gates and ties in blue, spare flops in orange,
the four spares that ECO 2 uses in red, the banks in green.

The placed counts leave taps, fill and macros out. With about five groups
an ECO of ECO 1's size can be built at any control unit, and at 1.5% and 1.8%
the count stays within the planned 1 to 2% of the placed cells.

A spare must lie close enough to the register it joins that its wire costs
little of the 750 ps period. The reach bound is the distance whose round
trip, an unbuffered signal wire at 0.0323 kOhm and 0.173 fF a um driven by
about 2.5 kOhm, has an Elmore delay of 10% of the period, 75 ps: 51.9 um each
way. The spare check (``make check-spares-grade``) measures, for each type,
the greatest distance from any control register to the nearest free spare of
that type, and for a flop from the registers of its own clock. In run G5
the worst distance is 30.8 um in the channel (a ``clk_fold`` flop, from the
fold sequencer) and 44.2 um at the top (a clk_half flop, from the fabric
port's request registers), and every register of the reset and align stage
has 8 groups within reach in the channel and 7 at the top.

Derived sizes and margins
=========================

Areas
-----

The channel's width is set by its banks. Four banks of 16.72 um and two
merge-logic channels of 14 um of rows inside 1 um halos give
4 x 16.72 + 2 x (14 + 2 x 1.0) = 98.9 um. Rows cut to 13.9 um get no taps, so
the width is rounded up to 1,854 sites (100.116 um), which leaves 16.6 um
merge channels. The height then follows from the area at 56%, counting the
banks (4 x 16.72 x 42.00 = 2,809 um\ :sup:`2`):

  core height = (placed cell area + 2,809 um\ :sup:`2`) / 0.56 / 100.116 um

The placed cell area is the synthesized area, plus 0.073 um\ :sup:`2` a flop
for the scan swap, plus 6% for taps, the scan enable tree and repair. With the
synthesized 1,737 um\ :sup:`2` and 1,974 flops it is 1,994 um\ :sup:`2`,
which gives 318 rows.

The banks sit 12 nm below the north core edge, at a multiple of the M4 pitch,
because their pins must lie on the M4 tracks. In the top each channel's
origin is a multiple of 0.144 um, the common pitch of M3 and M5, so that the
channel's pins land on the top's tracks.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Outline
     - Size
   * - channel core
     - 100.116 x 85.860 um, 55.8% with cells, taps and banks
   * - channel die
     - 102.276 x 90.180 um
   * - top die
     - 427.680 x 145.800 um (2.93:1)
   * - top plain channels
     - 5.436 um between the channels
   * - top strip
     - 51.3 um high, holding the store macros (46.8 um) with their halos

The strip is sized by the row of channels and by the schedule store macros,
not by its cells, so its utilization stays low. That room goes to the wide
register banks of the fabric port and to the nets that fan out to the
channels.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Pins
     - Edge
   * - channel
     - 633 inbound bundle bits, 266 outbound result bits, 13 clock, control
       and scan pins, 912 in all
     - south edge, about 99 um, alternating M3 (36 nm pitch) and M5 (48 nm
       pitch), which gives one pin in every 6.0 M3 tracks and every 4.5 M5
       tracks
   * - top
     - 1,280 fabric pins (744 request inputs, ``fab_req_ready``, 533 response
       outputs and ``fab_rsp_ready``, ``fab_phase``), 53 clock, control and
       scan pins, 1,333 in all
     - south edge, about 435 um, one pin per 0.33 um

The inbound bundle is valid (1), ticks (16), 8 addresses (64), 8 data words
(256), 8 byte-enable groups (32), 8 write flags (8) and 8 descriptors (256).
The outbound results are valid (1), 8 data words (256), 8 updated bits (8) and
conflict (1).

Flops in the top
----------------

The top holds about 10,000 flops: the two request beat registers (about
1,465 bits), the ``{context, 0}`` hold register (512), four dispatch registers
(4 x 633 = 2,532) and five response entries of about 1,060 bits each (32
results, 32 updated bits and the flags), counting the capture and output
registers among the five. Its own placed count will therefore land near 15,000
to 18,000 cells against the 12,000-cell estimate. Hold multiplexers on these
registers would take it well past that, which is why they load through clock
gates.

Response buffer depth
---------------------

``fab_req_ready`` for a first beat at 4n is decided at 4n-2. At full rate the
frames of steps n-4 to n-1 then still hold entries, because the second
response beat of step n-4 is launched at 4n-2 and taken at 4n at the earliest.
With the frame that is being admitted, five entries are needed. Four entries
would admit four frames in every five steps, 25.6 operations per step.

Turn loop
---------

The read-merge-write turn is one fold cycle by construction. Read data leave
the macro, pass the byte-lane select and the forwarding mux, and reach the
write port of the same macro at the next edge. There are four such loops per
channel, each 64 bits wide. The loop starts and ends at one macro clock pin,
so it has no skew.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - ps
   * - fold cycle
     - 833.3
   * - setup uncertainty (3%)
     - -25
   * - read access, 218 ps typical with the 10% derate
     - -240
   * - write setup
     - -50
   * - left for logic and wires
     - 518
   * - the same before the 5% data-path derate
     - about 494

The write-data nets of the loop carry no hold buffer. The macro's 50 ps hold
(55 ps with the derate of its typical-only view) is paid instead by clocking
the macro ahead of its bank registers, as derived under *Clock offsets*, and
any rest goes on the register legs ahead of the merge.

Crossings
---------

The 899 bundle and result pins of each channel are launched by a divided
clock and captured by clk_fold. Every such crossing has one fold cycle
(833.3 ps) less up to 100 ps of skew, 733 ps, and after the 25 ps uncertainty
of the capturing clk_fold 708 ps for clock-to-output, wires and setup.

The top's registers for each channel sit in the strip beneath it, so the top
needs little more than the route to the channel pins.

.. list-table::
   :header-rows: 1
   :widths: 28 36 18 18

   * - Crossing
     - Top's share
     - Channel's constraint
     - Channel keeps
   * - bundle in (top clk_step to channel clk_fold)
     - 70 ps clock-to-output, 180 ps route and repeaters, 100 ps skew
     - 350 ps input delay on the channel's clk_half
     - 458 ps
   * - results out (channel clk_half to top clk_fold)
     - 250 ps route and repeaters, 30 ps setup, 100 ps skew
     - 380 ps output delay on clk_fold
     - 428 ps
   * - ``rst_n``, ``align`` (top stage 1 to channel stage 2)
     - 70 ps clock-to-output, 250 ps route to the farthest channel, 100 ps
       skew
     - 420 ps input delay on clk_fold
     - 388 ps

The channel keeps 833.3 ps less its constraint and the 25 ps uncertainty. For
the bundle and for the results, the top's share without the skew and the
channel's share add up to the 708 ps above. The port budgets are listed in
*Martinique-MFE interface*, section *Channel ports*.

Clock insertion
---------------

The insertion delay from the block pin to any flop is at most 600 ps for
clk_fold and 700 ps for the divided clocks, counted across both levels. The
clock pin of the top is near the middle of its south edge, beside the
divider, and the farthest channel clock pin is about 220 um away (170 um along
the strip and 50 um across it). About five repeater stages of 30 to 40 ps at
the slow corner cover that, so the top keeps 200 ps for its route to the
channel clock pins.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock
     - Total
     - Top route to channel pin
     - Channel's own tree
   * - clk_fold
     - 600 ps
     - 200 ps
     - 400 ps
   * - clk_half (channel divider)
     - 700 ps
     - 200 ps
     - 500 ps
   * - clk_half, clk_step (top divider)
     - 700 ps
     - all in the top
     -

The skew of at most 100 ps also holds between clk_fold and a divided clock at
the two ends of every crossing, so the top balances its dispatch and capture
registers against the insertion that the channel's timing view reports.

Clock offsets
-------------

Each hold check between two registers needs a data path at least as long as
the capture register's clock lag behind the launch register, plus 8 ps of hold
uncertainty, the capture flop's hold time and the 5% derate on the parts of
the two clock paths that they do not share. Two trees that share only the port
cost about 13 ps of derate each at the fast corner, where the insertion is
about 250 ps. A register that drives the next one directly gives 20 to 30 ps of
clock-to-output, so an offset between two trees goes straight into hold
padding on one side of a crossing and into setup on the other.

The offsets follow the direction in which each level's crossings run and the
setup slack of that direction at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Level and clocks
     - Offset
     - Reason
   * - channel, clk_half behind clk_fold
     - 45 ps
     - The step inputs are budgeted on clk_half and captured by clk_fold, so
       the lag is hold margin on every step input. Nearly all register
       crossings run from clk_fold to clk_half and take the lag as setup.
   * - top, clk_half and clk_step against clk_fold
     - 0 ps
     - The crossings run from clk_fold to the divided clocks and from
       clk_half to clk_step, each with over 100 ps of setup. clk_step launches
       the bundle into the channels, whose hold the channel's timing view
       fixes, so clk_step is not moved earlier. An aligned top also keeps
       every register of both levels inside the 100 ps skew of shift mode.
   * - shift, both levels
     - as in func
     - Each clock mux takes its scan input through buffers that match the
       divider flop's clock-to-output, so the divided trees start in shift
       when they do in func, and the ports keep their shift hold.
   * - channel clock pins at the top
     - two buffers, about 48 ps
     - The channel's timing view gives its latest register, a clk_half
       register at 275 ps, as its clock tree path, and the top's tree
       balances against that. The channel's clk_fold registers, four in
       five, sit at 203 ps, and the buffers bring them to the top's
       registers, so that the mean arrival behind the port budgets is the
       same whether the channels are timed by their views or flat.
   * - the top's result registers behind their clock gates
     - one buffer, about 24 ps
     - The 4,224 result registers launch into the clk_half response
       registers through a single mux, and detailed routing moves the gated
       branches by up to 16 ps. The crossing from the channels' clk_half
       into them takes the lag as skew (67.4 ps at the slow corner in run F6,
       within 100 ps).
   * - SRAM clock pins ahead of their registers
     - 30 ps (channel), 25 ps (top)
     - The macros need 55 ps of hold against register legs of about 30 ps at
       the fast corner. The address setup into the macros, 34 ps in the
       channel and 41 ps in the top before routing, bounds the advance.

The divider flops take their own tap at the port, about 60 ps in, because a
divided clock passes its divider flop and mux behind the fold root. The fold
tree of the channel then waits behind two buffers. At the top, whose fold
tree already waits for the channels' own insertion, the divided clocks get
buffers behind their muxes instead. The tree builder places each offset to
within one buffer stage (about 24 ps at the slow corner).

Static IR drop
--------------

The drops of the two levels add, so the 3% limit of each rail is split: 2% in
the channel and 1% in the top. The macro estimates are 3 mW for each 256x64
bank and 2 mW for each 64x256 store macro. A channel carries 12 mW of macros.
The top carries 4 mW of its own macros, and its M7 grid also carries the
current of all four channels (48 mW of macros) to their M6 straps, and it
must hold its 1% with that load. Logic power comes from the workload run's
activity and is pending.

Threshold voltage
-----------------

SLVT cells are at most 35% of the cells of each level.

Speed grade 1.333 GHz
---------------------

The second grade runs ``clk_fold`` at 750 ps, clk_half at 1.5 ns and clk_step
at 3.0 ns, with 3% setup uncertainty on each (22.5, 45 and 90 ps), in the
same outline, pins and macro places. The constraints select it with
``MFE_GRADE`` set to 1333. The turn loop then keeps 750 ps less 22.5 ps
uncertainty, 240 ps read access and 50 ps write setup, 437.5 ps, or about
416 ps before the 5% derate. Each crossing keeps 750 ps less 100 ps skew and
22.5 ps uncertainty, 627.5 ps, which the budgets share as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 36 18 18

   * - Crossing
     - Top's share
     - Channel's constraint
     - Channel keeps
   * - bundle in (top clk_step to channel clk_fold)
     - 70 ps clock-to-output, 180 ps route and repeaters, 100 ps skew
     - 350 ps input delay on the channel's clk_half
     - 377.5 ps
   * - results out (channel clk_half to top clk_fold)
     - 250 ps route and repeaters, 30 ps setup, 100 ps skew
     - 380 ps output delay on clk_fold
     - 347.5 ps
   * - ``rst_n``, ``align`` (top stage 1 to channel stage 2)
     - 70 ps clock-to-output, 250 ps route to the farthest channel, 100 ps
       skew
     - 420 ps input delay on clk_fold
     - 307.5 ps
   * - ``scan_in`` in the functional mode (top pin to channel pin)
     - 330 ps outside the top, 120 ps route
     - 450 ps input delay on clk_fold (530 ps at 1.2 GHz)
     - 277.5 ps

The top keeps its share of each crossing as at 1.2 GHz, so the whole period
cut falls on the channel's side. SLVT cells are allowed in the grade's
repair, within the same 35%.

Size table
==========

The estimates are the plan's. The synthesis column comes from ``make synth``
on the RTL of commit 0d222fc (cells after mapping, macros apart, with the
flops in parentheses), and it replaces the estimates as the planned size. The
specification's cell ceilings are twice the estimates (42,000 for the channel
and 24,000 for the top's own cells), and both levels stay well inside them.

.. list-table::
   :header-rows: 1
   :widths: 24 14 10 22 30

   * - Level
     - Cells (estimate)
     - SRAMs
     - Expected
     - Synthesis (planned size)
   * - ``mfe_channel`` (each)
     - 21,000
     - 4
     - below 21,000
     - 12,645 (1,974 flops)
   * - four channels
     - 84,000
     - 16
     - below 84,000
     - 50,580
   * - ``mfe_top`` (own cells)
     - 12,000
     - 2
     - 15,000 to 18,000
     - 18,876 (9,872 flops)
   * - placed total
     - 96,000
     - 18
     - 99,000 to 102,000 if the channels meet their estimate
     - 69,456 before taps, scan, tree and repair

The channel lands at 60% of its estimate because its datapath is narrow: the
turn loop is one and-or level per bit, and the binding logic is shared by the
four banks. The top lands 5% over the expected range because the kit's scan
flop has only an inverted output. Registers keep their polarity, so about
5,100 inverters follow the flops' outputs. Without them the top would hold
about 13,800 cells.

Verification plan
=================

The specification and the reference model come before the RTL. The reference
model is written in SystemVerilog without DPI (``model/``) from this
specification and *Martinique-MFE interface*. The self-checking testbench
(``tb/``) drives the top level and compares every response beat with the
model. It is written from the specification, independently of the RTL. Each
run below is selected with ``+test=NAME`` and runs on the RTL and on the
netlists, in the simulator and in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it drives and checks
   * - ``+test=workload``
     - Sustained full-rate traffic. Prints the operations per step (at least
       32) and the read latency in steps (at most 3), and gives the activity
       for power.
   * - ``+test=contexts``
     - A context switch every step, with no-change writes, idle domains and
       conflicts. Checks every result and updated bit.
   * - ``+test=gaps``
     - Random valid gaps before and between the beats of a frame.
   * - ``+test=backpressure``
     - Response backpressure at every phase, the five-entry buffer and the
       admission rule of ``fab_req_ready``.
   * - ``+test=descriptors``
     - Every width and offset with all four byte enables set, offsets past
       byte 7, banks out of range, disabled slots, and every read-during-write
       mode on pairs that share a word.
   * - ``+test=framing``
     - A second beat without a first, two first beats, a reset between the
       beats, and a dropped last frame. Checks one in-order error response per
       dropped frame.
   * - ``+test=reset``
     - Reset at its minimum length alone, in mid-traffic, at each fold edge of
       a frame and of a crossing, and from a random start state, with an
       access in the first cycle that the link allows, and a second minimum
       reset 7 to 20 edges after the first or an align 10 to 17 edges after
       it, up to and past the end of the first one's recovery. Checks the
       edge counts, ``fab_req_ready`` against ``logic_reset`` and
       ``fab_phase``; where a trigger falls in the last six edges of a
       recovery, ready may rise for the earlier reset and must fall by the
       later one's counts.
   * - ``+test=align``
     - Aligns in phase and out of phase during traffic, at every phase and
       together with reset. Checks the same edge counts and that an in-phase
       align changes nothing.
   * - ``+test=config``
     - Config frames that rewrite a context in use, followed at once by
       operation frames on that context.
   * - ``+test=random``
     - Constrained-random frames, descriptors, gaps and backpressure.
   * - ``+test=crossing``
     - One frame in flight, with a reset or an out-of-phase align of minimum
       length at each of the 16 fold edges that carry it from the link
       through the store, the bundle and the results to both response beats.
       Checks that no beat is taken in reset and that the next first beat is
       taken at exactly R+16 or E+16.
   * - ``+test=start``
     - Reset and align together at the first fold edge, from the start state.
       With ECO 1 this case runs ahead of the reset run instead
       (``+test=reset +power_up``), from all ones and with a request beat held
       on the link, and checks that no beat is taken with ``fab_req_ready`` 1
       after L+4 inside a reset.

The channel's own testbench (``tb/mfe_channel_tb.sv``) is the design bench
of the hardened channel, so that the channel is judged on its own pins at a
release too. It drives the channel's pins as the top's stage-1 and clk_step
registers do, and models the reset and align pipeline and the banks at every
fold edge. It checks ``read_valid`` at every edge. While ``read_valid`` is 1
it compares ``read_data``, ``read_updated`` and ``read_conflict`` with the
model, and between results it requires all three to be 0. ``workload`` runs 8
operations a step with every bank busy, prints the operations per step (8)
and the read latency in steps (2), and gives the channel's activity for
power. ``traffic``, ``reset``, ``align``, ``stress`` and ``mixed`` cover random
traffic and triggers at every phase, and ``reset`` also puts a reset or an
align 8 to 13 edges after a restart, around the end of the hold. ``first`` and ``sweep`` check that a
bundle offered as the channel's reset ends is ignored and that the next one
executes, and ``sweep`` also puts a reset of one to three edges, or an align,
at each fold edge of one bundle's flight. ``forward`` puts each bank's first
operation at every operation index, on the word of the previous step's pair 1
or on a word one address bit away.

Two cases fail against the frozen RTL and are the listed misses of releases
1.0 and 1.0.1. Release 1.1 fixes both with ECO 1 (``eco/01_reset_align.patch``),
which ``make eco-rtl`` applies to a copy of the RTL in ``build/eco/rtl/``.
``make misses`` runs both cases on that copy, where they pass. The patched
benches also run them in sign-off: the channel's case is a run of
``designs/mfe_channel_eco1.json``, and the top's case runs as ``+power_up``
ahead of the reset run of ``designs/mfe_top_eco1.json``.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Case
     - Frozen RTL
     - With ECO 1
   * - channel ``+test=together +seed=8 +scan=0``
     - ``rst_n`` and an out-of-phase align sampled at the same edge L. The
       stage restarts the dividers on the align although ``rst_n`` is low,
       so phase 0 is loaded at L+4 and again at L+5, and ``logic_reset``
       rises at L+6 instead of at the first odd-phase edge from L+4.
       ``read_valid`` then stays 1 after L+5 and L+6. Nothing shows at the
       top's ports, where ready and valid are already 0.
     - The align restarts nothing. Phase 0 is loaded once, at R+4, and
       ``logic_reset`` rises as for a reset alone.
   * - top ``+test=start`` from the all-ones state
     - From all ones the restart stages are already set, so phase 0 is
       loaded at L to L+3, and ``fab_req_ready`` and ``fab_rsp_valid`` fall
       at L+5 where the interface gives L+3 or L+4. A request beat held on
       the link is taken at L+5 by logic already in reset and dropped. Other
       start states that hold a restart delay the clk_half edge in the same
       way.
     - Restarts left by the start state are dropped from L+3 on, so ready
       and valid fall at L+3 or L+4.

The project's own checks cover what sign-off does not measure: a scan shift
simulation through every chain that also checks that no SRAM is enabled
during shift, a four-state simulation in which no control output is unknown
after reset, the divider phases on the netlist after reset and after in-phase
and out-of-phase aligns, flat timing across the hierarchy, and the floorplan
and scan targets (``scripts/check_floorplan``).

The crossing order check (see *Crossing order*) has five make targets.
``make crossing-order`` synthesizes release 1.1, lists the paths and fails
when the committed binds in ``tb/crossing_order/`` differ from the ones
written from the list, and ``make crossing-order-update`` writes them again
after a change of the RTL, the constraints or the exceptions.
``make crossing-order-sim`` runs every bench entry of both levels of release
1.1 in the simulator with the binds, and ``make crossing-order-sim-release``
does the same on release 1.0.1, and ``make crossing-order-sim-eco2`` on
ECO 2's RTL. ``make crossing-order-bad`` shows five rejections: a register
missing from the list, the clear of ``read_valid`` removed from a copy of the
RTL, the channel's reset run without the exceptions, a clear of
``read_pointer`` gated by another term, and a valid that is not 0 after the
excused edge. The binds are not among the sign-off benches' files, because
sign-off counts a bind as reaching inside the design and fails its design
check.

The request link and the response order are model-checked in Murphi before
the RTL, and ``make model`` runs the models outside the continuous
integration checks. The models, what they leave out and what they found are
described in :doc:`protocol_models`.

RTL freeze
==========

The RTL is frozen at commit 0d222fc. Its last change came from the channel
bench, which found that the channel executed a bundle offered as its reset
ends. From the freeze on, an RTL change needs a reason from a sign-off report,
a review finding or a failing test, and coverage runs in the continuous
integration checks. The outlines of both levels (channel die 102.276 x
90.180 um, top die 427.680 x 145.800 um) are given under *Areas* above, ready
to join the specification's limits.

ECO 1 targets
=============

ECO 1 adds and removes no more cells than the synthesized cone of its patch,
moves no cell outside the cones, and meets setup and hold in every mode and
corner and in the flat check. The patch changes the next state of six
registers in each channel and seven in the top (the top adds its step
divider's ``step_q``), and its synthesized cones give the counts below. The
sign-off counts the release's ``restart`` flop, which is kept in place under
the name ``restart_fourth``, as one cell removed and one added, so each
sign-off bound is one above the cone's count. The ECO's sign-off
configurations judge these bounds as goals.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Target
     - Cone, ``mfe_channel``
     - Cone, ``mfe_top``
     - Sign-off bound, channel / top
   * - cells added
     - 18
     - 14
     - at most 19 / 15
   * - cells removed
     - 10
     - 10
     - at most 11 / 11
   * - cells moved outside the cones
     - 0
     - 0
     - 0 / 0
   * - setup and hold, every mode and corner, and flat
     - met
     - met
     - the specification's limits

ECO 2 targets
=============

ECO 2 is a metal-only change of the 1.333 GHz grade's routed base. Its patch
is built from the base's spare cells, which are reconnected with metal and
vias only: no cell is added, removed, moved or resized, and the fill stays as
it is. At each level the patch takes two inverters (``logic_reset`` and
``trigger_third`` from the registers' QN outputs) and two AO21 gates, which
OR ``logic_reset & trigger`` and ``logic_reset & trigger_third`` onto the
register's existing D net:

  D = D(release 1.1) | logic_reset & trigger | logic_reset & trigger_third

Outside the odd-phase enable the register's D is its own output, so the term
then only ORs the register into itself. ``trigger`` is the D input of
``trigger_third``. The ECO's sign-off configurations freeze ``base_layers``,
pins, pin order and outline against the base, and hold ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0 as goals. Setup
and hold must be met in every mode and corner and in the flat check, as for
the base.

ECO 3 targets
=============

ECO 3 (``eco/03_sram_clock_gate.patch``) puts the SRAM clock gates of the
section *Memories* into ECO 2's RTL, and release 1.4 lays it out anew from
synthesis in release 1.3's outline, with its pins, pin order and macro places.
Every port must keep release 1.1's behaviour at every edge, as for ECO 2, and
the layout must meet every target of release 1.3 at 1.333 GHz. Its own goals
are power at most 33.5 mW in the channel and 156.5 mW for the whole block at
the top, and at most 5,000 um2 of the top's own standard cells, on the same
workload test, mode, corner and clock as release 1.3.

At the top the layout leaves out the router's own buffering of block inputs
and wires over blocks against crosstalk, which no limit asks for. The
remaining repairs hold every net to the slew and capacitance limits with the
flow's margins. Sign-off times no crosstalk, so release 1.4's top, unlike
release 1.3's, carries no margin against it beyond those limits.


Crosstalk targets
=================

Sign-off times no crosstalk, so the project estimates it on every released
layout from sign-off's own layout, parasitics and slacks, and release 1.5 is
laid out to meet the two bars below. Releases 1.1, 1.3 and 1.4 are measured
the same way and reported, not judged, because their databases are frozen.

Delay. At each timing endpoint the loss is the change in slack that the
router's coupling term makes, read from the router's sign-off aim with its
crosstalk terms on against the same aim with them off, both with its fitted
terms off so that the aim's other factors cancel. The aim is set only in a
session of its own on a copy of the layout that writes nothing. Sign-off's
slack less that loss must be at least 0 for setup and hold at every endpoint,
in both modes and at all three corners (``make xtalk-delay``).

Glitch. The nets that must stay quiet are the resets (``rst_n``, the reset
stages and ``logic_reset``), ``scan_en`` and ``scan_mode``, ``align``, the tick
enables, the SRAM chip and write enables and the clock-gate enables, each
traced through its buffers and inverters. For a quiet net with capacitance
C (wire, coupling and load pins) the peak coupled from each aggressor with
coupling capacitance Cc is estimated as

   V / VDD = (Cc / C) (tau / t) (1 - exp(-t / tau)),  tau = R C,

where R is the holding resistance of the driver plus the wire's resistance
from the driver to its farthest load, and the peaks of all aggressors are
added (``make xtalk-nets``). The kit's Liberty has no noise data, so the
following are assumptions of this specification.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Quantity
     - Assumed value
     - Reasoning
   * - aggressor edge t
     - 10 ps, all together
     - about the fastest output edge of the library, and no timing window
       keeps an aggressor apart
   * - holding resistance
     - slope of delay against load at the slow corner, smallest input slew
     - the weakest drive of the cell; a net driven from a port is held by
       the constraints' driving cell (BUFx2, 3.2 kohm)
   * - bound
     - 0.25 VDD
     - clear of a static CMOS receiver's switching threshold near half VDD,
       with room for supply drop and model error

``scan_en`` and ``scan_mode`` are constant in each mode and are not timed, so
their glitch figures stand for both modes. ``scan_en`` must also settle at
every scan flop and clock gate before the capture edge that follows its fall,
which comes at least one ``clk_scan`` period (10 ns) later. Its settling is
estimated as the latest arrival at its sinks from the port with the crosstalk
terms on, in the shift constraints with ``scan_en`` freed.

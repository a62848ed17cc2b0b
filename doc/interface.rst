========================
Martinique-MFE interface
========================

You reach the engine through the ports of ``mfe_top``. The fabric sends each
emulation step as a frame of two request beats and receives one frame of two
response beats for it. Between the beats the block reads the context's slot
descriptors, executes up to 32 memory operations in 16 banks and extracts the
results. This document gives every port, rule and outcome that you see at the
ports of both levels. The design behind it is in *Martinique-MFE
specification*.

Conventions
===========

Rising edges of clk_fold are numbered, and the edges of step n are 4n to 4n+3.
Edge 4n+p loads phase p into the dividers, so clk_half edges are the phase-0
and phase-2 edges and clk_step edges are the phase-0 edges. A register that is
"launched at t" takes its new value at edge t. A signal is "sampled at t" when
a register captures it at edge t. An interval (a, b] is the time after edge a
up to and including edge b.

Lane l of a port with W bits per lane is bits [W*l+W-1 : W*l]. A beat has 16
lanes, and operation 16b + l of a frame is lane l of beat b (b = 0 for the
first beat). Lanes 4g to 4g+3 of each beat belong to channel g, so channel
operation k (0 to 7) of channel g is lane 4g+k of the first beat for k < 4 and
lane 4g+k-4 of the second beat for k >= 4. Ascending channel operation index
is ascending operation index.

Top-level ports
===============

The budget is the external delay that the block's constraints assume, at the
slow corner. Every minimum delay is 0. The fabric, ``rst_n`` and ``align``
ports are timed with a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load. A
fabric port therefore has 1,666.6 - 750 - 50 = 866 ps inside the block, and
``rst_n`` and ``align`` have 833.3 - 330 - 25 = 478 ps. In the 1.333 GHz
grade (clk_fold at 750 ps) the budgets are the same, so a fabric port has
1,500 - 750 - 45 = 705 ps inside and ``rst_n`` and ``align`` have
750 - 330 - 22.5 = 397.5 ps. Every cycle count below holds in both grades.

.. list-table::
   :header-rows: 1
   :widths: 24 7 13 12 14 30

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Function
   * - ``clk_fold``
     - in
     - 1
     -
     -
     - fold clock (clk_scan in shift mode)
   * - ``rst_n``
     - in
     - 1
     - clk_fold
     - 330 ps input
     - reset, active low
   * - ``align``
     - in
     - 1
     - clk_fold
     - 330 ps input
     - divider align, active high
   * - ``fab_req_valid``
     - in
     - 1
     - clk_half
     - 750 ps input
     - request beat valid
   * - ``fab_req_ready``
     - out
     - 1
     - clk_half
     - 750 ps output
     - request beat ready (register)
   * - ``fab_req_last``
     - in
     - 1
     - clk_half
     - 750 ps input
     - 0 on the first beat, 1 on the second
   * - ``fab_req_config``
     - in
     - 1
     - clk_half
     - 750 ps input
     - config frame (first beat only)
   * - ``fab_req_context``
     - in
     - 5
     - clk_half
     - 750 ps input
     - context index (first beat only)
   * - ``fab_req_ticks``
     - in
     - 16
     - clk_half
     - 750 ps input
     - bit d is the tick of domain d (first beat only)
   * - ``fab_req_addr``
     - in
     - 128 (16 x 8)
     - clk_half
     - 750 ps input
     - operation address per lane
   * - ``fab_req_wdata``
     - in
     - 512 (16 x 32)
     - clk_half
     - 750 ps input
     - write data per lane, field byte 0 in bits 7:0 (a descriptor in a
       config frame)
   * - ``fab_req_be``
     - in
     - 64 (16 x 4)
     - clk_half
     - 750 ps input
     - byte enables per lane, bit i for field byte i
   * - ``fab_req_write``
     - in
     - 16
     - clk_half
     - 750 ps input
     - 1 for a write, 0 for a read, per lane
   * - ``fab_rsp_valid``
     - out
     - 1
     - clk_half
     - 750 ps output
     - response beat valid (register)
   * - ``fab_rsp_ready``
     - in
     - 1
     - clk_half
     - 750 ps input
     - response beat ready
   * - ``fab_rsp_last``
     - out
     - 1
     - clk_half
     - 750 ps output
     - 0 on the first beat, 1 on the second
   * - ``fab_rsp_config``
     - out
     - 1
     - clk_half
     - 750 ps output
     - response to a config frame
   * - ``fab_rsp_conflict``
     - out
     - 1
     - clk_half
     - 750 ps output
     - an operation of the frame was dropped by a bank conflict
   * - ``fab_rsp_frame_error``
     - out
     - 1
     - clk_half
     - 750 ps output
     - response to a dropped frame
   * - ``fab_rsp_data``
     - out
     - 512 (16 x 32)
     - clk_half
     - 750 ps output
     - result per lane, zero-extended
   * - ``fab_rsp_updated``
     - out
     - 16
     - clk_half
     - 750 ps output
     - updated bit per lane
   * - ``fab_phase``
     - out
     - 1
     - clk_half
     - 750 ps output
     - 1 after a phase-0 edge, 0 after a phase-2 edge (register)
   * - ``scan_en``
     - in
     - 1
     -
     - constant per mode
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - constant per mode
     - scan clocking
   * - ``scan_in``
     - in
     - 24
     - clk_scan
     - 3 ns input (330 ps on clk_fold in func)
     - chain inputs, bits 7:0 the top's own, bits 8+4g+3:8+4g channel g
   * - ``scan_out``
     - out
     - 24
     - clk_scan
     - 3 ns output (330 ps on clk_fold in func)
     - chain outputs, same order

All fabric ports are timed on the block's own clk_half. ``fab_phase`` gives
that clock's phase at the boundary: the fabric must launch and capture on the
clk_fold edges at which the block's clk_half rises, and a phase-0 edge is the
one after which ``fab_phase`` is 1.

Request link
============

Transfers
---------

``fab_req_ready`` is a clk_half register. A beat transfers at a clk_half edge
at which ``fab_req_valid`` and ``fab_req_ready`` are both 1. The block looks at
``fab_req_valid`` and the beat fields only at such edges, so you may change or
withdraw a beat that has not been taken. A first beat is accepted only at a
phase-0 edge and a second beat only at a phase-2 edge. ``fab_req_ready`` shows
this framing.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - ``fab_req_ready`` during
     - Decided at
     - Value
   * - (4n-2, 4n]
     - 4n-2
     - 1 if no first beat is pending, ``logic_reset`` and ``warn`` are 0, and
       at most four frames are outstanding
   * - (4n, 4n+2]
     - 4n
     - 1 if a first beat is pending and ``warn`` is 0

A frame is outstanding from the edge at which its first beat (or the stray
beat that makes it) is accepted until its second response beat is taken. A
frame whose second response beat is taken at the deciding edge itself no
longer counts. The response
buffer holds five frames, so at most five are outstanding. With
``fab_rsp_ready`` held at 1 this admits a frame in every step.

The first beat gives the context, the ticks and the config bit. These fields
of the second beat are ignored.

Framing
-------

Every accepted beat's ``fab_req_last`` is checked against its place in the
frame.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Beat accepted at
     - last
     - Outcome
   * - phase 0
     - 0
     - first beat, now pending
   * - phase 0
     - 1
     - stray beat, dropped as a frame of its own
   * - phase 2, first beat pending
     - 1
     - second beat, the frame is complete
   * - phase 2, first beat pending
     - 0
     - both beats dropped as one frame

A phase-2 beat without a pending first beat cannot be accepted, because ready
is then 0. A dropped frame gets its own response pair, in order with the other
frames, using the room that its first position reserved. Its response has
``fab_rsp_frame_error`` = 1 in both beats, config 0, conflict 0, every updated
bit 0 and all data 0. A dropped frame has no other effect, so a dropped config
frame writes no descriptor. The link is back in frame at the next phase-0
edge.

Late second beat
----------------

While a first beat is pending, ``fab_req_ready`` stays 0 before phase-0 edges
and 1 before phase-2 edges. The schedule store reads repeat in every step. When
the second beat arrives at 4m+2, the frame continues as a frame of step m,
with the bundle launched at 4m+4. A first beat never times out. Only a reset
or an out-of-phase align discards it.

Frames
======

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Frame
     - Made by
     - Effect
   * - operation
     - first beat with config 0, matching second beat
     - executes the operations of the context
   * - config
     - first beat with config 1, matching second beat
     - writes the 32 descriptors of the context, no bank activity
   * - dropped
     - a beat with the wrong last (see Framing)
     - none besides its response

In this document, n is the step of the beat that ends a frame: the second beat
at 4n+2, the stray beat at 4n, or the dropping beat at 4n+2.

Descriptors and the schedule store
==================================

Each operation of a frame takes its descriptor from the context: operation i
uses descriptor i of the context in the frame's first beat. A descriptor is
32 bits.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Values
   * - 7:0
     - base
     - base word
   * - 10:8
     - offset
     - byte offset of the field in the word, 0 to 7
   * - 12:11
     - width - 1
     - field width of 1 to 4 bytes
   * - 14:13
     - mode
     - read-during-write mode: 0 read-first, 1 write-first, 2 no-change, 3
       treated as no-change
   * - 18:15
     - domain
     - tick index, 0 to 15
   * - 21:19
     - bank
     - 0 to 3, a larger value never executes
   * - 22
     - enable
     - the slot is in use
   * - 31:23
     - reserved
     - ignored

A valid descriptor has offset + width of at most 8. The outcome of one that
does not is given below, under *Where requests meet*.

The schedule store is two 64x256 SRAMs. Word ``{context, g[0]}`` of SRAM
g >> 1 holds the 8 descriptors of channel g, descriptor k (channel operation k)
in bits [32k+31 : 32k].

A config frame writes all 32 descriptors of its context. Descriptor i is the
``fab_req_wdata`` lane of operation i, so the lane that carries channel g
operation k in an operation frame carries channel g descriptor k. The
``fab_req_addr``, ``fab_req_be``, ``fab_req_write`` and ``fab_req_ticks``
fields of a config frame are ignored. The store words ``{context, 0}`` are
written at 4n+3 and ``{context, 1}`` at 4n+4 in both SRAMs, and the next frame
reads at 4n+5 and 4n+6. Every frame that ends after the config frame uses the
new descriptors, and every frame that ended before it the old ones.

Descriptors are undefined until their context has been configured. They are
kept over reset and over an align.

Operations
==========

Execution
---------

Channel operation k of an operation frame executes if all of these hold:

* its descriptor has enable = 1
* bit ``domain`` of the frame's ticks is 1
* its descriptor's bank is below 4
* it is among the first two operations of the channel, in ascending k, that
  meet the three conditions above on that bank.

A third or later such operation on one bank is dropped, and the response has
``fab_rsp_conflict`` = 1 in both beats. The first operation bound to a bank is
pair 0 (read at 4n+6, write at 4n+7), the second pair 1 (read at 4n+8, write
at 4n+9). An operation that does not execute has no effect on memory.

The operation's word is word (base + addr) mod 256 of the bank in its own
channel. A bank is 256 words of 64 bits, and word byte j is bits
[8j+7 : 8j].

Merge
-----

The merge base of a pair is the word as left by every earlier pair. This is
the previous pair of the bank (pair 0 for pair 1, pair 1 of the previous step
for pair 0) when it executed on the same word, and otherwise the word read
from the macro. The two give the same value, so the forwarding is not visible
at the ports.

A write (``fab_req_write`` = 1) puts field byte i (wdata bits [8i+7 : 8i], i
from 0 to 3) into word byte offset + i only when be[i] = 1, i < width and
offset + i <= 7. Every other byte keeps the merge base. The merged word is
written at the pair's second edge, also when no byte is enabled. A read
(``fab_req_write`` = 0) writes nothing.

Results
-------

field(w) is bytes offset to offset + width - 1 of word w, with bytes past 7
read as 0, zero-extended to 32 bits. The pre-step word of a pair is its merge
base, except that for pair 1 on the same word as pair 0 of the same step it is
pair 0's merge base.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Mode
     - Read operation
     - Write operation
   * - read-first (0)
     - field(pre-step word), updated 1
     - field(pre-step word), updated 1
   * - write-first (1)
     - field(merge base), updated 1
     - field(merged word), updated 1
   * - no-change (2, 3)
     - field(merge base), updated 1
     - data 0, updated 0

An operation that does not execute or is dropped returns data 0 with updated
0. The fabric loads a port's output register only where the updated bit is 1.

Response link
=============

The block sends one response pair for every frame, in the order of the
frames. ``fab_rsp_valid`` and the beat fields are clk_half registers. A beat
transfers at a clk_half edge at which ``fab_rsp_valid`` and ``fab_rsp_ready``
are both 1, at either phase. Once ``fab_rsp_valid`` is 1 the beat is held
unchanged until it is taken, unless a reset or an out-of-phase align clears it.
The block samples ``fab_rsp_ready`` only at clk_half edges.

The first beat has last = 0 and the second last = 1. Response lane l of beat b
carries the result of operation 16b + l. ``fab_rsp_config``,
``fab_rsp_conflict`` and ``fab_rsp_frame_error`` are the same in both beats.

.. list-table::
   :header-rows: 1
   :widths: 16 12 28 14 30

   * - Frame
     - config
     - conflict
     - frame_error
     - data and updated
   * - operation
     - 0
     - OR over the four channels
     - 0
     - per lane, as in Results
   * - config
     - 1
     - 0
     - 0
     - all 0
   * - dropped
     - 0
     - 0
     - 1
     - all 0

The first beat of a frame's response is launched at the first clk_half edge at
or after 4n+12 by which every beat of the earlier responses has been taken,
counting a beat taken at that edge. The second beat is launched at the edge at
which the first is taken. Without
response backpressure the beats go out at 4n+12 and 4n+14, so the results of
a frame leave the block three steps after its last beat.

Where requests meet
===================

The table gives the outcome wherever two requests meet on one word, one bank,
one context or one link position. Operations i < j are operations of one
frame.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - two operations on one word in one step
     - When both execute, i is pair 0 and j pair 1 of the bank. j's merge base
       holds i's write. The word ends with i's enabled bytes and then j's, so
       j wins where they overlap. Results follow the Results table.
   * - back-to-back pairs on one word (pair 0 then pair 1, or pair 1 of step
       n then pair 0 of step n+1)
     - The later pair sees the earlier pair's write. The result is the same
       as a read of the written word.
   * - two operations on different words, banks or channels
     - Independent. Their order is free and has no effect.
   * - third operation on a bank
     - Dropped (data 0, updated 0), conflict = 1. The first two execute.
   * - offset + width past 8
     - Executes. Only the bytes up to byte 7 are written, and the result
       bytes past byte 7 are 0.
   * - bank 4 to 7
     - Does not execute and does not count towards a conflict.
   * - disabled slot, or domain tick 0
     - Does not execute and does not count towards a conflict.
   * - byte enables set above the width
     - Ignored. Only bytes below the width are written.
   * - config frame rewriting a context in use
     - Frames that ended earlier use the old descriptors, frames that end
       later the new ones. Bank contents are unchanged.
   * - config frame followed at once by a frame on that context
     - The second frame uses the new descriptors.
   * - two frames in a row
     - Executed and answered in order. Step n's writes are seen by step n+1.
   * - late second beat
     - See Late second beat. No response is sent until the frame ends.
   * - beat with the wrong last
     - See Framing. One error response per dropped frame, in order.

For a write the modes differ in what the write itself returns. For a read
they differ only where an earlier operation of the step wrote the word. Take
ports P (operation 0) and Q
(operation 1) of one memory, both in the mode of the row, on one word X that
holds 11. P writes 55 and Q reads.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mode
     - P's result
     - Q's result
     - X after the step
   * - read-first
     - 11
     - 11
     - 55
   * - write-first
     - 55
     - 55
     - 55
   * - no-change
     - 0, updated 0
     - 55
     - 55

Backpressure
------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - ``fab_req_valid`` 0 at a phase-0 edge with ready 1
     - No frame starts. Ready is 0 in the following phase-2 window and is
       decided again at the next phase-2 edge.
   * - ``fab_req_valid`` 0 at the phase-2 edge after a first beat
     - Late second beat.
   * - ready 0 at phase 0 because five frames are outstanding
     - No first beat is taken. The decision is repeated at every phase-2
       edge.
   * - ``fab_rsp_ready`` 0 with a first response beat valid
     - The beat is held. Later responses wait in the buffer, and new frames
       are refused once five are outstanding.
   * - ``fab_rsp_ready`` 0 between the beats of a pair
     - The second beat is held. The first beat of the next pair waits.
   * - ``fab_rsp_ready`` 1 at a phase-2 or a phase-0 edge
     - A valid beat is taken at either phase.

Reset and align
===============

``rst_n`` is the only reset. It resets the logic of all three functional
clocks together, and no clock domain can be reset alone. ``rst_n`` and
``align`` are sampled at every rising edge of clk_fold.

The minimum length of ``rst_n`` is one fold cycle, so it must be sampled low
at one rising edge. The block stretches that internally (``warn`` and
``logic_reset``, described in *Martinique-MFE specification*, section *Reset
and align*) so that every clock, pipeline and handshake is cleared, and it
keeps its logic in reset for 8 fold cycles after the dividers restart.

While reset is in effect:

* ``fab_req_ready`` and ``fab_rsp_valid`` are 0, and no request beat is taken
* the dividers keep counting, so clk_half and ``fab_phase`` keep toggling
* no bank or schedule store word is accessed, and their contents are kept
* every pending first beat, every frame in flight and every response beat not
  yet taken is discarded, and the forwarding state is cleared.

Edge counts
-----------

L is the first edge that samples ``rst_n`` low and R the first edge after it
that samples it high. E is an edge that samples ``align`` high and does not
load phase 0 (an out-of-phase align).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Seen at the ports
     - Reset
     - Out-of-phase align
   * - last edge at which a bank or store word can be written
     - L+2 or L+3
     - E+2 or E+3
   * - ``fab_req_ready`` and ``fab_rsp_valid`` are 0 from
     - the first clk_half edge after L+2 (L+3 or L+4)
     - the first clk_half edge after E+2 (E+3 or E+4)
   * - dividers load phase 0
     - R+4
     - E+4
   * - ``fab_phase`` correct again from
     - R+6
     - E+6
   * - ``fab_req_ready`` first 1, for a first beat at
     - R+16
     - E+16
   * - response pair of that frame, without backpressure
     - R+28 and R+30
     - E+28 and E+30

A beat taken up to the edge at which ready is cleared is discarded with its
frame. Every frame whose response pair has not been taken completely by the
edge at which ``fab_rsp_valid`` is cleared is lost and gets no response, so
you must count a reset or an out-of-phase align as the end of every
outstanding frame. A response beat taken up to that edge is valid. Each word
that a lost frame writes holds its value from before the frame or the value
after some first part of that frame's writes to it, in operation order. A lost
config frame leaves its context either unchanged, with new descriptors for
channels 0 and 2 only, or fully written. Resending a lost frame therefore does
not give the outcome of one execution.

``fab_phase`` is not reset. Between the restart edge and the next phase-2
edge its value is not specified.

Align
-----

An align sampled at an edge that loads phase 0 is in phase and changes
nothing: traffic, responses, phases and memories go on unchanged. An align
sampled at any other edge is out of phase and acts as a reset of the logic
with the counts above, keeping all memory contents. ``align`` is sampled at
every edge, and each sample of 1 counts as one align, so drive it for one fold
cycle. A longer pulse is out of phase at least once.

Power-up
--------

The block has no power-on reset, and its registers start in any state. Hold
``rst_n`` low from power-up, and hold ``fab_req_valid`` low until the block
has sampled ``rst_n`` low (edge L). The edge counts above hold from any start
state, so ``fab_req_ready`` and ``fab_rsp_valid`` are cleared at the first
clk_half edge after L+2 (L+3 or L+4). Until that edge both are not specified.
A request beat offered before it can therefore be taken, and it is discarded
like every beat taken up to the edge at which ready is cleared. For the same reason, discard any response
beat taken up to that edge.

Combinations
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - align sampled at an edge that samples ``rst_n`` low
     - The align restarts nothing, and the reset decides. The logic leaves
       reset as counted from R.
   * - align, or the release of a reset, followed by ``rst_n`` sampled low at
       the next edge
     - The first one loses its restart, and the later reset decides. The
       logic leaves reset as counted from the R of the later reset.
   * - reset or out-of-phase align before the logic has left reset from an
       earlier one
     - The count starts again from the later one.
   * - in-phase align during reset or its tail
     - No effect.
   * - reset at power-up
     - The same counts hold from any start state (see Power-up).
       Descriptors and bank contents are undefined until written.

Releases 1.0 and 1.0.1 differ from this in two cases, both fixed in release
1.1. In those releases an align sampled at the same edge as a low ``rst_n``
also restarts the dividers at L+4, so the logic enters reset as late as L+6
and a channel can still send results after L+5, which the top's ports do not
show. In those releases a restart left in the start state
at power-up can also delay the first clk_half edge past L+4 (to L+5 from all
ones), so ``fab_req_ready`` and ``fab_rsp_valid`` fall at L+5, and a request
beat held on the link is taken at that edge by logic already in reset and
discarded.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Behaviour
   * - func
     - 0
     - 0
     - normal operation, clk_fold at 833.3 ps (750 ps in the 1.333 GHz
       grade)
   * - shift
     - 1
     - 1
     - every flop shifts on clk_scan (10 ns on ``clk_fold``), no SRAM is
       enabled

Other combinations are not supported. In shift mode every divided clock is
replaced by the pin's clock, and the chains are ``scan_in[c]`` to
``scan_out[c]``. Chains 8+4g to 8+4g+3 run through channel g. The top's
chains hold 1,234 flops each and the channel's 493 or 494, and the data
inverts at every flop, because the kit's scan flop has only an inverted
output.

To leave scan shift:

#. Set ``scan_en`` and ``scan_mode`` to 0.
#. Run clk_fold at its functional period.
#. Hold ``rst_n`` low for at least one fold cycle, sampled at an edge after
   ``scan_mode`` has fallen, and release it.

The first request beat can then be taken at R+16. No SRAM is written during
shift, but the fold edges between leaving shift and the reset taking effect
can write from the shifted state, so you must treat both memories as
undefined after a scan test, as after power-up.

Registers at the ports
======================

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 38

   * - Register
     - Clock
     - In reset
     - Loaded
   * - ``rst_n``, ``align`` stage 1
     - clk_fold
     - not reset
     - at every edge
   * - ``fab_req_ready``
     - clk_half
     - 0
     - at every clk_half edge, see Transfers
   * - first beat (context, ticks, config, 16 lanes)
     - clk_half
     - discarded
     - at a phase-0 transfer
   * - second beat (16 lanes)
     - clk_half
     - discarded
     - at a phase-2 transfer
   * - ``fab_rsp_valid`` and the response beat
     - clk_half
     - valid 0
     - at a launch, see Response link
   * - ``fab_phase``
     - clk_half
     - not reset
     - at every clk_half edge
   * - schedule store, 32 contexts x 32 descriptors
     - clk_fold
     - kept
     - by config frames
   * - banks, 4 channels x 4 banks x 256 words x 64 bits
     - clk_fold
     - kept
     - by executed writes

Channel ports
=============

``mfe_channel`` is placed four times with ``BANKS`` = 4. The top drives its
ports. Its input delays on ``step_*`` are on the channel's own clk_half, which
rises with the top's clk_step at 4n+4, and its output delays on ``read_*`` are
on clk_fold. The split of each crossing between the levels is derived in
*Martinique-MFE specification*, section *Derived sizes and margins*.

.. list-table::
   :header-rows: 1
   :widths: 20 7 14 16 14 29

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Function
   * - ``clk_fold``
     - in
     - 1
     -
     -
     - from the top's clk_fold tree
   * - ``rst_n``, ``align``
     - in
     - 1
     - clk_fold
     - 420 ps input
     - from the top's stage-1 registers
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - constant per mode
     - as at the top
   * - ``scan_in``
     - in
     - 4
     - clk_scan
     - 3.3 ns input (530 ps on clk_fold in func, 450 ps in the 1.333 GHz
       grade)
     - from top ``scan_in[8+4g+3:8+4g]``
   * - ``scan_out``
     - out
     - 4
     - clk_scan
     - 3.3 ns output (450 ps on clk_fold in func)
     - to top ``scan_out[8+4g+3:8+4g]``
   * - ``step_valid``
     - in
     - 1
     - clk_half
     - 350 ps input
     - operation frame
   * - ``step_ticks``
     - in
     - 16
     - clk_half
     - 350 ps input
     - frame ticks
   * - ``step_addr``
     - in
     - 64 (8 x 8)
     - clk_half
     - 350 ps input
     - address of operation k
   * - ``step_wdata``
     - in
     - 256 (8 x 32)
     - clk_half
     - 350 ps input
     - write data of operation k
   * - ``step_be``
     - in
     - 32 (8 x 4)
     - clk_half
     - 350 ps input
     - byte enables of operation k
   * - ``step_write``
     - in
     - 8
     - clk_half
     - 350 ps input
     - write flag of operation k
   * - ``step_desc``
     - in
     - 256 (8 x 32)
     - clk_half
     - 350 ps input
     - descriptor of operation k
   * - ``read_valid``
     - out
     - 1
     - clk_fold
     - 380 ps output
     - results of an operation frame
   * - ``read_data``
     - out
     - 256 (8 x 32)
     - clk_fold
     - 380 ps output
     - result of operation k
   * - ``read_updated``
     - out
     - 8
     - clk_fold
     - 380 ps output
     - updated bit of operation k
   * - ``read_conflict``
     - out
     - 1
     - clk_fold
     - 380 ps output
     - a third operation on a bank was dropped

The top launches the bundle with its clk_step at 4n+4, and the channel
captures it at 4n+5. ``step_valid`` is 1 only for an operation frame, and
lane k of every ``step_*`` field is channel operation k. With
``step_valid`` = 0 (config and dropped frames, idle steps) the channel has no
bank activity and ``read_valid`` is 0.

The channel launches its results with its clk_half at 4n+10, and the top
captures them at 4n+11. ``read_data``, ``read_updated`` and ``read_conflict``
follow the rules of Operations and are only meaningful while ``read_valid`` is
1. The channel's reset and align pipeline is the same as the top's and acts
on the same edges, one stage later than the top's pins.

===============
Protocol models
===============

The two protocols of Martinique-MFE are model-checked with Murphi models,
written from the specification and not from the RTL. The link model
(``model/murphi/link.m``) contains the messages of the fabric link: request
beats, response beats, the response buffer and reset. The bank model
(``model/murphi/bank.m``) contains one bank's read-merge-write pipeline, cycle
by cycle, with its macro and forwarding register. Both are checked with
``rumur`` at the smallest size at which requests collide.

Running the models
==================

``make model`` generates each verifier with ``rumur``, compiles it with
``cc -O2 -mcx16``, runs it with 2 threads and a time-out of 300 s, and fails
unless the verifier reports no error. ``make model-faults`` builds each model
again with one seeded fault (see Seeded faults) and fails unless every fault
gives a counterexample. You need the ``rumur`` package. The targets are not
part of CI. Output and logs go to ``build/protocol_models``.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 16 28

   * - Model
     - States
     - Rules fired
     - Time
     - Run
   * - link
     - 2,014,214
     - 40,284,280
     - 158 s
     - ``make model``, 2026-12-23 22:09 UTC
   * - bank
     - 730,016
     - 1,509,760
     - 57 s
     - ``make model``, 2026-12-23 22:09 UTC

The run used 2 threads on an x86-64 host. About two thirds of the link model's
time goes to its liveness property.

Link model
==========

Contents
--------

The model advances one fold edge per rule. In each edge the fabric chooses
``rst_n``, the request beat it offers and ``fab_rsp_ready``, so every beat
order, every gap and every reset position is covered. The block contains:

* the divider phase with its restart, and the reset pipeline (stage 1, stage
  2, ``warn``, ``logic_reset`` and the release count)
* ``fab_req_ready`` with the phase rule, the pending first beat and the
  framing check of ``last``
* the step pipeline from the end of a frame to the capture of its results
  (bundle at 4n+4, capture at 4n+11)
* the response buffer of five entries, counting the output register, and the
  two response beats of each pair.

The fabric side keeps its own list of open frames and checks every response
beat against the oldest one. A message that a state does not expect is an
error on either side.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Size
     - Value
   * - response entries
     - 5
   * - frame kinds
     - operation (two payloads, to expose reordering), config, frame error
   * - request beats offered
     - none, first beat (operation with either payload, or config), second
       beat
   * - ``rst_n``
     - any value at every fold edge, so pulses of one fold cycle and longer
   * - start
     - in reset, at each of the four phases

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - How it is checked
   * - no lost or duplicated response, responses in order
     - Invariant: outside the fabric's reset window, the block's open frames
       (buffer, step pipeline, ended frame, pending first beat) equal the
       fabric's list, kind by kind. Each response beat must match the oldest
       complete frame.
   * - one frame-error response per dropped frame
     - The fabric derives the expected kind from the beats it saw taken.
   * - buffer never overflows
     - A capture into a full buffer and a frame taken with five open are
       errors.
   * - no transfer accepted in reset
     - A request or response beat taken while ``logic_reset`` is 1 is an
       error. Invariant: ``fab_req_ready`` is 0 while ``logic_reset`` is 1, so
       ready falls no later than the logic enters reset.
   * - unexpected messages
     - A second beat taken without a first, a first beat taken while one is
       pending, two frames ending in one step, a response before its frame
       ends, and a second response beat without its first are errors.
   * - full rate
     - At every phase-2 decision since the last logic reset in which
       ``fab_rsp_ready`` was never 0 under a valid response beat, with no
       first beat pending and no warn, ``fab_req_ready`` must be 1.
   * - no deadlock
     - Liveness: from every state the link can reach a state out of reset
       with no open frame. ``rumur`` also reports a state whose rules all
       leave it unchanged.

What it leaves out
------------------

* Lane contents (context, ticks, operations, data, updated bits, conflict).
  One step pipeline stands for the four channels, which run in lock step.
* ``align``. An out-of-phase align takes the same ``warn`` and
  ``logic_reset`` path, with the restart at E+4 instead of R+4.
* The schedule store and its config writes. A config frame is answered with
  the latency of an operation frame.
* Scan, and any clock crossing between the fabric and the block.
* A fabric that holds ``fab_req_valid`` until ready. The model lets the fabric
  change or withdraw a beat at every edge, which covers that case.

Bank model
==========

Contents
--------

The model advances one fold edge per rule through the four bank cycles of a
step: pair 0 read (4n+6), pair 0 write (4n+7), pair 1 read (4n+8) and pair 1
write (4n+9). It contains:

* the macro with the model's timing (read data registered at the edge, the old
  word also on a write, read data held when not enabled)
* the merge base mux between the macro read data and the forwarding register
* the forwarding register (valid, word, merged word)
* pair 0's word and merge base, held for pair 1's read-first result
* ``warn``, which blocks every macro enable, and ``logic_reset`` two edges
  later.

No stall and no other bypass is modelled, because the specification states
none. Each step binds zero, one or two operations to the bank. A third
operation on the bank is dropped by the fold sequencer and never reaches the
pipeline, so the model does not carry it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Size
     - Value
   * - words
     - 2
   * - byte lanes
     - 2, each byte 1 bit wide
   * - operations per step
     - 0, 1 or 2 bound to the bank
   * - operation
     - read or write, word, offset 0 or 1, width 1 or 2, mode (read-first,
       write-first, no-change), and per field byte: not enabled, writes 0 or
       writes 1 (240 distinct operations)
   * - start
     - any of the 16 memory contents
   * - ``warn``
     - may rise at any edge

An offset of 1 with a width of 2 reaches past the word, so the model covers
fields that cross the last byte. A width-1 write can have its second enable
set, so enables above the width are covered too.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - How it is checked
   * - data
     - A sequential reference applies the operations of a step one by one in
       ascending order. Read-first results come from the reference word at the
       start of the step. Every result and updated bit, and the whole memory
       after every write, must equal the reference.
   * - ownership
     - A write may change only the bytes of its own word that lie in its field,
       have their enable set and lie below the width.
   * - order
     - The reference applies pair 0's operation before pair 1's, and a step's
       writes before the next step.
   * - forwarding
     - Invariant: outside ``warn`` the forwarding register holds the macro's
       current word.
   * - reset
     - At ``logic_reset`` the memory must equal the reference in which only
       the writes before ``warn`` took effect.
   * - no deadlock
     - Liveness: a step boundary outside ``warn`` is always reachable.

What it leaves out
------------------

* The fold sequencer: descriptor enable, domain ticks, bank numbers, the
  drop of a third operation and the conflict flag.
* The other banks and the read unpack beyond two bytes. Results are compared
  as fields of two bytes, zero past the width.
* Gaps between steps. An idle pair stands for a slot without a bound
  operation, which includes a step without a bundle.
* The clock gate, scan and ``align``. An out-of-phase align reaches the bank
  as the same ``warn`` and ``logic_reset``.
* Unknown read data. The macro's read data starts at 0. It is used only after
  a blocked read, when no result or write is kept.

Rules decided while writing the models
=======================================

These rules belong in the specification. The models hold them.

Link
----

* ``warn`` is held from the edge at which it is loaded until the edge after
  ``logic_reset`` falls, including the two edges before ``logic_reset``
  rises. A ``warn`` that only follows the trigger and ``logic_reset`` drops
  after a pulse of one fold cycle (see Counterexamples).
* ``fab_req_ready`` and ``fab_rsp_valid`` are 0 from the first clk_half edge
  that samples ``warn`` = 1. A beat can still transfer at that edge (L+3 or
  L+4), and it is discarded with the reset.
* The phase-2 ready decision counts a frame whose second response beat is
  taken at that same edge as answered, and it sees a second beat taken at that
  edge as ending the pending first beat. With these two rules five entries are
  exactly enough for a frame in every step, and four are not.
* A frame is open, and holds response room, from its first accepted beat (or
  the stray beat that makes it) until its second response beat is taken.
* At most one frame ends in a step. A stray beat at 4n ends a frame of step n,
  and its response takes step n's place at the latency of an operation frame.
  A config frame has the same latency.
* The fabric counts every frame not answered in full by the edge at which
  ``fab_rsp_valid`` is cleared as lost, and a response beat taken up to that
  edge as valid. It discards a response pair of which it has taken only the
  first beat, and it ignores the link until the first beat can be taken at
  R+16. The model checks no response beat from the assertion of ``rst_n`` on,
  so a beat taken before the clear edge is neither counted nor judged.

Bank
----

* The forwarding register loads the merged word of every executed pair,
  reads included (a read's merged word is its merge base). Every idle pair
  and ``logic_reset`` clear it.
* The forwarding register must be cleared by ``logic_reset`` itself. Between
  ``warn`` and ``logic_reset`` it can hold a merged word whose macro write was
  blocked (see Seeded faults).
* A step in flight when ``warn`` rises keeps the macro writes made before
  ``warn`` and loses the rest, so each word holds its step's writes in
  ascending order up to that edge.
* Outside ``warn`` the forwarding register always equals the macro's word, so
  the bypass never changes data compared with a macro read. A missing bypass
  shows only in the macro's enables (no enable in a forwarded read cycle), so
  the testbench must count enables to see it.

Counterexamples
===============

Both counterexamples are in the reset rules of the link. The bank model found
none in the specification.

**A pulse of one fold cycle leaves ready high into reset.** With ``warn``
defined as "1 while the trigger persists and while ``logic_reset`` is 1", take
``rst_n`` sampled low at one edge L that loads phase 0. ``warn`` is 1 only
during (L+2, L+3], and again from L+5, so neither clk_half edge L+2 nor L+4
samples it. A first beat taken at L+4 sets ready for its second beat at the
same edge at which ``logic_reset`` rises, and the second beat is then taken in
reset at the next phase-2 edge. The smallest fix is the first link rule above
(``warn`` held from its rise until the logic leaves reset). The model runs
with that rule, and ``WARN_HOLD`` set to false brings the counterexample back.
Bench test: a reset of minimum length at each of the four phases, with a first
beat offered at every phase-0 edge and a second beat at every phase-2 edge,
checking that ``fab_req_ready`` is 0 at every edge from the one at which
``logic_reset`` rises and that no beat is taken until R+16.

**Ready cannot be 0 at every edge at which ``warn`` is 1.** ``fab_req_ready``
is a clk_half register, so when ``warn`` rises at L+2 just after a phase-2
decision of 1, ready stays 1 until L+4, and a first beat is taken there with
``warn`` = 1. The beat is discarded with the reset, so no response is lost,
but a rule "ready is 0 while ``warn`` is 1" is false. The fix is the second
link rule above, which *Martinique-MFE interface*, section *Edge counts*,
already states. ``STRICT_WARN`` set to true checks the stricter rule and
fails. Bench test: a reset sampled at a phase-0 edge with a frame at full
rate, checking that the beat taken at L+4 gets no response and that the
fabric model drops it.

Seeded faults
=============

``make model-faults`` runs each model with one constant changed. Every change
must give a counterexample, which shows that the checks can fail.

.. list-table::
   :header-rows: 1
   :widths: 12 24 32 32

   * - Model
     - Change
     - Counterexample
     - Bench test that covers it
   * - link
     - ``WARN_HOLD`` false
     - ready 1 while ``logic_reset`` is 1 (see Counterexamples)
     - minimum reset at each phase in mid-traffic
   * - link
     - ``STRICT_WARN`` true
     - beat taken while ``warn`` is 1 (see Counterexamples)
     - reset right after a phase-2 decision of 1
   * - link
     - ``ENTRIES`` 4
     - with the response side always ready, ready is 0 at the phase-2
       decision while four frames are open
     - full-rate run with ``fab_rsp_ready`` held at 1, checking that a frame
       is taken in every step
   * - bank
     - ``CLEAR_ON_RESET`` false
     - ``warn`` blocks pair 0's write, and the forwarding register keeps the
       merged word over the reset, so the next pair on that word would forward
       a word the macro never received
     - reset between pair 0's read and write of a write, then a frame on the
       same word, checked against the reference model
   * - bank
     - ``WIDTH_MASK`` false
     - a width-1 write with the enable above its width set overwrites the
       neighbouring byte
     - byte enables set above the width, checking the neighbouring field
   * - bank
     - ``PAIR_0_PRE_STEP`` false
     - pair 1's read-first result on pair 0's word returns pair 0's write
       instead of the pre-step word
     - two read-first operations on one word in one step, the first a write

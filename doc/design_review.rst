=============================
Martinique-MFE design review
=============================

The plan was reviewed against the requirements before any design work, in
three passes: ordinary operation (O), limits, errors and mode changes (L), and
budgets (B). A second review of the plan added five cases (R). Each finding
was shown with a failing case, and the plan was fixed as listed without
easing any requirement. The fixed plan is *Martinique-MFE specification*, and
the rules at the ports are in *Martinique-MFE interface*.

The Status column says whether the test or run that covers a finding is in
the repository.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - O1
     - Held results belonged to a lane, not to a port. Lane 5 is port P
       (no-change) in context 2 and port Q in context 3, so after P reads 0xAA
       and Q reads 0x1234, a no-change write of P shows 0x1234.
     - serious
     - The engine holds no port output. Every result carries an updated bit,
       and the fabric holds the port outputs.
     - ``+test=contexts``
     - in place
   * - O2
     - With no second beat at 4n+2, the bundle still launched at 4n+4 with the
       previous step's operations 4 to 7, and the late second beat was then
       taken as a first beat.
     - serious
     - A bundle is valid only when both beats are in. While a first beat
       waits, ready stays low at phase 0 and the store reads repeat.
     - ``+test=gaps``
     - in place
   * - O3
     - The response buffer depth was open. Ready decided at 4n-2 still counts
       the frame accepted at 4n-16, so four entries give 25.6 operations per
       step.
     - minor
     - Five entries, counting the capture and output registers.
     - ``+test=workload``, ``+test=backpressure``
     - in place
   * - O4
     - A field could run past byte 7. Offset 6 with width 4 rotated data
       bytes 2 and 3 into word bytes 0 and 1 of a neighbour.
     - minor
     - Offset + width of at most 8 is a descriptor rule, and the merge never
       writes a byte past byte 7.
     - ``+test=descriptors``
     - in place
   * - L1
     - Reset stopped the dividers with clk_half and clk_step high, so no
       divided-clock register saw reset, and after release the channels ran
       the stale bundle again.
     - serious
     - The dividers count through reset and restart at phase 0 on release
       and on align. The logic stays in reset 8 fold cycles after the restart.
       An out-of-phase align resets the logic and keeps the memories.
     - ``+test=reset``, ``+test=align``, ``+test=crossing``,
       ``+test=start``, the channel bench's ``sweep``, ``together`` and
       ``first``, ``make check-dividers`` on the netlists
     - in place, with two listed misses (``make misses``): ``start`` from the
       all-ones state and the channel's ``together``
   * - L2
     - Framing by phase alone let one stray beat shift every later step. A
       second beat held over a reset was taken as a first beat.
     - serious
     - ``last`` is checked on every beat. A mismatched beat is dropped with
       any pending first beat and reported as a framing error.
     - ``+test=framing``
     - in place
   * - L3
     - Scan shift wrote random words into both memories, and leaving shift
       kept the shifted divider phases.
     - minor
     - The SRAM wrappers hold chip enable low while ``scan_en`` is set.
       Leaving shift needs a reset of minimum length.
     - ``make check-scan``
     - in place
   * - B1
     - The top needs about 10,000 flops against its 12,000-cell estimate,
       and hold multiplexers would take it past 1.5 times the estimate.
     - serious
     - Wide registers load through clock gates. The expected 15,000 to
       18,000 cells are stated, and the first synthesis gives the corrected
       size. The cell ceilings are twice the estimates.
     - run record *First synthesis of both levels*
     - in place
   * - B2
     - All 521 signal pins of the 64x256 macro are on its west edge, so an
       unrotated SRAM 1 sent 512 nets to channels 2 and 3 across the macro on
       M6, with about 480 usable tracks.
     - serious
     - SRAM 1 is mirrored (MY) with its pins facing east.
     - ``make check-place-channel``, ``make check-place-top``
     - in place
   * - B3
     - The turn-loop budget took 218 ps as the derated read access and left
       out the 5% data-path derate.
     - minor
     - 240 ps derated access, 518 ps left, about 494 ps before the derate.
       Each bank macro is clocked ahead of its registers, and no hold buffer
       stands on the loop's write-data nets.
     - ``make reports-channel`` (turn loop lines), run record *Turn loops
       free of hold buffers*
     - in place
   * - B4
     - The channel's inbound delays referenced a clk_step that clocks nothing
       in the channel, so the constraints would match nothing.
     - minor
     - Inbound delays reference the channel's clk_half, which rises with the
       top's clk_step at 4n+4.
     - ``signoff run --early`` on the channel in CI
     - in place
   * - R1
     - Neither clk_half nor its phase reached the boundary. A router whose
       divider restarts one fold cycle off samples response data at 833 ps,
       although it may settle up to 866 ps after the block's clk_half edge.
     - serious
     - The ``fab_phase`` output gives the phase, timed like the fabric ports.
       The fold-edge counts from ``rst_n`` release and from align are exact.
     - ``+test=reset``, ``+test=align``, ``make check-dividers`` on the
       netlists
     - in place
   * - R2
     - A write with all four byte enables to a one-byte field at offset 2
       also wrote bytes 3 to 5, which hold neighbouring memories.
     - serious
     - Field byte i is written only when its enable is set and i is below
       the width.
     - ``+test=descriptors``
     - in place
   * - R3
     - On a read-first memory, P (operation 0) writes 55 to a word holding 11
       and Q (operation 1) reads it on the same user clock edge. Q got 55
       instead of 11.
     - serious
     - Read-first results come from the word as it stood before the step.
       The forwarded word stays the merge base.
     - ``+test=descriptors``, ``+test=random``
     - in place
   * - R4
     - Ready is high after 4n and the logic enters reset at 4n+1, but the
       registered ready cannot fall before 4n+2, where the fabric counts a
       transfer that the logic discards.
     - serious
     - An earlier stage (``warn``) clears ready. The logic reset and the
       divider restart start two fold cycles later, equally at all five
       dividers.
     - ``+test=reset``, ``+test=align``, ``+test=crossing``
     - in place
   * - R5
     - A dropped frame had no response, and its error went with a later
       frame's response, so an in-order fabric took the next frame's results
       as the dropped one's.
     - serious
     - Every dropped frame gets its own in-order response pair with the
       framing error set, using the room that it reserved.
     - ``+test=framing``
     - in place

ECO 1
=====

ECO 1 (``eco/01_reset_align.patch``) changes the reset and align stage, so it
was reviewed on its own, independently of its writing, from the requirements,
the patch and the *Reset and align* section of *Martinique-MFE interface*
alone. The patched stage and its divider were simulated from chosen start
states against a checker of the interface's counts, and bounded model checks
covered every start state. The same checkers fail at once on the frozen
stage (a restart at L+3 from all ones, so clk_half first rises at L+5).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - Reset and align sampled at the same edge, in each of the four phases,
       from zeros, ones and random states (120 cases); every start state with
       a power-up reset of one to four edges (1,608 simulated, and a bounded
       proof to depth 32); a reset one to nine edges after an out-of-phase
       align or a release (1,485 cases); in-phase aligns (90 cases). No
       failing case.
     - none
     - none needed
     - channel ``+test=together``, top ``+test=reset +power_up`` (patched
       benches), ``make misses``
     - in place
   * - E2
     - A reset or out-of-phase align 10 or 11 edges after the previous start
       lets ``logic_reset`` fall for two or three edges before the new
       trigger reaches it (``rst_n`` sampled low at edges 1, 22 and 33 from
       all zeros: 0 after edges 36 to 38, where the interface keeps the logic
       in reset until edge 47). ``warn`` stays 1 throughout, so ready, valid
       and writes stay off. A trigger sampled 8 or 9 edges after a start
       releases ``warn`` too, for two edges, which is where the earlier
       reset's counts raise ``fab_req_ready``; the later trigger then clears
       it within its own counts. The frozen stage behaves the same, so the
       fault predates ECO 1. The review of ECO 2 finds the ``warn`` release
       only for a reset sampled 12 edges after the start (R+12 or E+12, 8
       edges after the restart). A reset or align 8 or 9 edges after R or E
       lets neither output fall.
     - minor
     - Not fixed in ECO 1, because no port shows it. A term that keeps both
       outputs set while a later trigger is still in the stage's pipeline is
       the candidate for a later ECO. ECO 2 adds that term for
       ``logic_reset`` alone and keeps ``warn`` as it was.
     - top ``+test=reset`` (a second minimum pulse 7 to 20 edges after the
       first, and an align 10 to 17 edges after a pulse) and channel
       ``+test=reset`` (a reset or align 8 to 13 edges after a restart),
       passing on the frozen and the patched RTL, which show the ports within
       the interface's counts. The internal gap has no test of its own.
       ECO 2: ``make review-eco2`` (rows K1 to K3).
     - fixed in ECO 2 for 10 and 11 edges, the rest is K4

Release 1.1
===========

Release 1.1 was reviewed as built, from its RTL, its run records and its
make targets. Neither finding changes the architecture. The 1.333 GHz grade
changes no RTL, so it has no review rows of its own.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - The read unpack's ``result_window``, commented as never changing at a
       clk_half edge, is cleared by ``logic_reset`` at the first edge after
       ``logic_reset`` rises, which raises clk_half. Zero-delay simulation
       then shows the clk_half registers the cleared value, and the layout
       the old one, so control mutant 98 (the clear of ``read_valid``
       removed) survived only by the simulation's order.
     - moderate
     - A check lists every clk_fold path into clk_half and clk_step with the
       timer and watches each start register in every bench run; four named
       exceptions with asserted reasons cover every change, and none shows
       at a port. The wrong comments and the survivor records are corrected.
     - ``make crossing-order``, ``make crossing-order-sim``,
       ``make crossing-order-bad`` (run X1)
     - in place
   * - F2
     - ``make signoff`` ran both whole sign-off runs with ``--record``, so a
       clean checkout rewrote ``runs/signoff.csv`` instead of comparing with
       it, and a drift in the figures showed only in ``git diff``.
     - minor
     - The whole runs compare with the record; ``SIGNOFF_RECORD=--record``
       renews it on purpose.
     - run E7 (record check)
     - in place

Release 1.2
===========

Release 1.2 was reviewed as built, from its run records, its crossing order
watches and its make targets.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F3
     - The crossing order watches assert each exception's condition, but a
       ``cleared`` register is checked only as a netlist path from the clear,
       and a ``data`` register's valid is not asserted. A clear that stays in
       the netlist yet is gated by another term passes.
     - moderate
     - Each watch asserts that every cleared register reads its clear value
       after the excused edge, and that the valid behind the data registers
       is 0 after it and after the next edge of its clock. A gated clear of
       a register whose own input is already 0 at that edge in zero-delay
       order (``read_valid``) still passes both checks.
     - ``make crossing-order-sim``, ``make crossing-order-sim-eco2``,
       ``make crossing-order-bad`` (a clear of ``read_pointer`` gated by
       ``fab_rsp_valid``, and an inverted valid)
     - in place, with the gap named
   * - F4
     - The grade's top has 32,272 placed cells against 18,872 synthesized
       (run G1), and no record says where the 13,400 come from.
     - minor
     - ``make cells-origin-grade`` classifies every placed cell by origin,
       fill left out. In G1 repair of slew and capacitance gave 8,941 (5,495
       at global routing over and into the channel blocks), hold repair
       1,790, scan 1,086, the clock tree 853, input port buffers 585 and
       timing repair 155.
     - *Spare cells in the 1.333 GHz grade* (run record), the baseline of a
       later area and power job
     - in place

ECO 2
=====

ECO 2 (``eco/02_reset_hold.patch``, release 1.3) adds a hold term to the next
value of ``logic_reset`` in the reset and align stage. It was reviewed
independently of its writing, from the patch, the *Reset and align* sections
of *Martinique-MFE specification* and *Martinique-MFE interface*, and the
cases of rows E1 and E2. Every check compares a copy of release 1.1 (renamed)
with the copy under review, edge for edge, from the same inputs and the same
start state.

The stage and its divider were simulated in E2's sequences and checked by a
proof over every input sequence and start state. Both levels were simulated
with every output compared, with traffic and with resets and aligns at every
gap from 0 to 40 edges. You rerun all of it with ``make review-eco2``, which
fails on any mismatch, a failed proof, a missing verdict or a time-out.
Since ECO 4 it compares release 1.3.1 with release 1.1.1, both with ECO 4's
term, and the figures below are those of ECO 2's review against release 1.1
unless a row says otherwise. ``make review-eco2-bad`` shows the checks failing
on three wrong inputs: release 1.1.1 in place of release 1.3.1, where the hold
checks fail and no output differs; release 1.3, whose stage releases ``warn``
at R+12, where ``warn`` and ``fab_req_ready`` differ; and release 1.3.1 with a
hold term that also reads a stage-1 align, in phase or not
(``tests/cases/review_eco2/hold_on_align.patch``), where ``warn`` and
``fab_req_ready`` differ.

A start is R or E. In the stage's runs the later trigger is a reset of one
or three edges, or an align, sampled 1 to 16 edges after the start. An align
4, 8, 12 or 16 edges after a start is in phase, because the start's restart
loads phase 0 at R+4 or E+4, so it is no trigger.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - K1
     - E2's sequences at the stage: a release at each phase 0 to 3, or an
       out-of-phase align at each phase 1 to 3 (from the start state, or after
       a power-up reset), then a later trigger, from all zeros, all ones, an
       unknown state and 8 random states per seed (14,967 cases in 3 seeds,
       936 at each gap from 4 to 16 edges). At 10 and 11 edges release 1.1 lets ``logic_reset``
       fall under ``warn`` in all 1,872 cases and ECO 2 in none. At 8 and 9
       edges neither falls. In every case ``warn``, ``restart``, the phase
       and both divided clocks are equal at every edge, ECO 2's
       ``logic_reset`` is never below release 1.1's and differs only while
       ``warn`` is 1, and both outputs fall at R+13 or E+13 of the later
       trigger. No failing case.
     - none
     - none needed
     - ``make review-eco2``, stage bench, seeds 1 to 3
     - in place
   * - K2
     - The stage proof, from every start state in which the shared registers
       of both copies are equal and ECO 2's ``logic_reset`` is at least
       release 1.1's, over every input sequence: ``warn``, ``restart``, the
       phase and both divided clock registers are equal; ECO 2's
       ``logic_reset`` is never lower and differs only while ``warn`` is 1;
       it never falls while ``warn`` stays 1, nor within 13 edges of a low
       ``rst_n`` sample or 12 of an align sample taken while it was set,
       unless ``warn`` falls with it; it is 1 from R+7 to R+12 and from E+7
       to E+12; both outputs are 0 twenty edges after the last trigger.
       Proved by induction at depth 20, checked to depth 40 from every such
       state and from all zeros, and the cover traces reach both E2 cases
       from all zeros at edge 13. No failing case. Since ECO 4 the proof
       starts both copies with equal ``logic_reset`` and compares ``warn``
       from the fifth edge on (row L1).
     - none
     - none needed
     - ``make review-eco2``, stage proof
     - in place
   * - K3
     - The ports of ``mfe_channel`` and ``mfe_top``, every output at every
       edge, 3 seeds of 40,000 edges from an unknown state, all zeros and all
       ones at each level (18 runs): 14,793 reset and align events, every
       gap from 0 to 40 edges and 2,169 gaps of 8 to 12 edges, reset and
       align at one edge at every phase, aligns inside a reset, in-phase
       aligns, a power-up reset with an align, and 354 scan shift episodes
       left through a reset. The top took about 9,400 request beats and gave
       about 6,900 response beats a run, the channel gave about 4,800
       results. ``logic_reset`` differs at 96 to 116 edges a run, and no
       output differs.
     - none
     - none needed
     - ``make review-eco2``, channel and top benches
     - in place
   * - K4
     - A reset sampled 12 edges after a start (R+12 or E+12) lets ``warn``
       and ``logic_reset`` fall for two edges in releases 1.1 to 1.5 (624 of
       624 cases), and the earlier reset's counts raise ``fab_req_ready``
       there, so a first beat is taken and discarded while the logic is in
       reset. At that edge the later trigger is only in the stage-1
       register, so no term of the stage's own pipeline can hold ``warn``.
     - moderate
     - ECO 4 adds ``logic_reset & ~rst_n_in`` to the next state of
       ``logic_reset``, which ``warn`` contains, so both stay set until the
       later reset's own counts take over (releases 1.1.1, 1.3.1 and
       1.5.1). An align sampled at +12 loads phase 0 and needs no term.
     - top bench ``+test=reset`` with and without ``+power_up``,
       ``make reset-hold`` (gaps 8 to 12), ``make review-eco2`` and
       ``make review-eco2-bad``, ``make misses-bad``
     - fixed in ECO 4
   * - K5
     - Other hazards of the term. It cannot hold ``logic_reset`` without a
       trigger, because both outputs are 0 twenty edges after the last one
       from any start state (K2). Aligns every 8 edges are in phase after the
       first, so they are not triggers. Triggers every 10 or 11 edges keep
       ``logic_reset`` set while they go on, as ``warn`` already was in
       release 1.1. The stage has no scan input, and the proof covers any
       state that a shift leaves. From an unknown state both copies have the
       same unknown edges, and ECO 2's ``logic_reset`` is never unknown where
       release 1.1's is known. In both, ``warn`` and ``logic_reset`` stay
       unknown until the first odd edge after the first restart.
     - none
     - none needed
     - ``make review-eco2``, stage proof and bench, scan episodes of K3
     - in place

ECO 4
=====

ECO 4 (``eco/04_reset_sample_hold.patch``, and
``eco/04_reset_sample_hold_on_eco1.patch`` for release 1.1's stage) mends row
K4 and rests the fabric port's room assertions from shift until the next
reset. Its copies were checked with the restored top bench, ``make
reset-hold``, ``make review-eco2`` and the port comparisons of ECO 2 and ECO 3,
which now take release 1.1.1 as their reference.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - L1
     - From a start state that holds a trigger in stage 3 without its
       restart, release 1.3.1's ``warn`` is 1 where release 1.1.1's is 0 at
       the third and fourth edges of a power-up reset. Both ports are not
       specified until the clear edge (*Martinique-MFE interface*, section
       *Power-up*), so no user sees it.
     - none
     - None. The stage proof starts both copies with equal ``logic_reset``
       and compares ``warn`` from the fifth edge.
     - ``make review-eco2``, stage proof
     - accepted
   * - L2
     - ECO 4 holds on the stage-1 ``rst_n`` only. From an arbitrary start
       state an out-of-phase align sampled 12 edges after a start can still
       release both outputs for two edges. In operation an align 12 edges
       after a start is in phase, because the start's restart loads phase 0
       at +4.
     - none
     - None. The proof keeps release 1.1.1's allowance for aligns, not for
       resets.
     - ``make review-eco2``, stage proof
     - accepted
   * - L3
     - The room assertions are disabled from ``scan_en`` until
       ``logic_reset`` has acted, so a fault that corrupts the room count in
       that window is not checked. The state is arbitrary there by the
       interface.
     - none
     - None. The flag that disables them is read only by the assertions, and
       synthesis drops it.
     - top bench ``+test=reset`` (scan case with a first beat held)
     - accepted
   * - L4
     - In releases 1.3.1 and 1.5.1 the term is built from spare cells, and in
       the channel the stage's ``rst_n`` arrives late through hold buffers.
       Taken behind a hold buffer, the term left the channel short of setup
       at the slow corner, and in release 1.5.1 the channel's timing view then
       asked the top for an earlier ``rst_n`` than release 1.5's did.
     - minor
     - The spare plan takes ``rst_n`` behind its port buffer, ahead of every
       hold buffer (``before_hold``): release 1.3.1's HB2xp67, and release
       1.5's HB3xp67 and BUFx2. Release 1.5.1 adds one spare BUFx2 ahead of
       both inverters, so that the path keeps its hold at the fast corner
       less the crosstalk measure's loss. There ``rst_n``'s paths to ``warn``
       and ``logic_reset`` keep more setup slack than its path to
       ``rst_n_second``, so the channel's timing view asks of the top what
       release 1.5's did.
     - sign-off of ``mfe_channel_1333_eco4`` and ``mfe_channel_1333_si_eco4``;
       ``make xtalk-si``
     - in place
   * - L5
     - On release 1.5.1's RTL sign-off's proof leaves the channel's control
       mutant 96 (bit 0 of ``hold_count`` inverted where the count stays at
       0) undecided, so 13 of 20 control mutants count as caught against a
       bar of 14. The mutant changes no output, since the count then steps
       between 0 and 1 and only ``hold_count > 1`` is read.
     - minor
     - None in the design or the locked bench. The project proves the stage
       and the mutant equal; the row stands in ``signoff/pending``.
     - ``make hold-count-proof``, ``make hold-count-proof-bad``
     - open (tool)
   * - L6
     - At release 1.5.1's top the spares and registers of ECO 4 lie under the
       clk_fold tree that launches release 1.5's one listed crosstalk end, a
       fabric port output gate's enable. Routed anew, the touched nets and
       the nets that the router moved added load to that tree, and the end
       fell from -13.118 to -13.215 ps.
     - minor
     - The top's ECO keeps the wires of nets that only gain loads and routes
       with the free tracks beside the clock wires of the ECO's window
       blocked, before the global routes are updated
       (``flow/mfe_top/eco4_route_1333_si.tcl``). The end reads better than
       its floor, release 1.5's figure, held in ``runs/xtalk_misses.txt``.
     - ``make xtalk-si``
     - in place

Release 1.4
===========

Release 1.4 adds ECO 3 (``eco/03_sram_clock_gate.patch``) to ECO 2 to save
power in the 1.333 GHz grade. A clock gate (``mfe_clock_gate``, cell ICGx2) is
placed in front of the clock pin of every SRAM macro: the four bank macros of
each channel (``mfe_sram_256x64`` in ``mfe_merge_bank``) and the two schedule
store macros of the top (``mfe_sram_64x256``). Each gate is enabled by
``gate_enable = clock_enable & ~scan_en & ~block``, and ``scan_en`` is its test
enable. The macro's ``ce_in`` stays ``enable & ~scan_en & ~block``. In the bank,
``clock_enable`` is ``read_edge ? slot_valid : write_pending``, which contains
the macro's enable and keeps the late ``slot_forward`` out of the gate's
enable path. In the schedule store, ``clock_enable`` is the macro's own
``enable``. The change was reviewed independently of its writing, from the
patch, the ECO 2 RTL around it and the macro models.

The bank (``mfe_merge_bank`` with its SRAM wrapper) and the schedule store
were each placed in a miter beside their ECO 2 copy (renamed), with both copies
on the same macro model. Every input is free at every half cycle of
``clk_fold``, including ``logic_reset``, ``warn``, ``scan_en`` and the phase, so
the proofs cover reset, warn and scan shift as well as traffic. The gate cell is
modelled as a latch that is transparent while its clock is low, followed by an
AND with the clock, and a short bench runs that model beside the kit's
simulation model of ICGx2. You rerun all of it with ``make review-eco3``, which
fails on a failed or undecided proof, an unreached cover, a missing verdict or
a time-out. ``make review-eco3-bad`` shows the checks failing on two wrong
inputs. The first is ECO 3 with a clock enable that leaves out the reads in
both blocks (``tests/cases/review_eco3/clock_for_writes_only.patch``), where
the gate proof fails at ``enable_covered`` and the miter at ``read_data_equal``
in both blocks. The second is a gate model without its latch
(``tests/cases/review_eco3/clock_gate_no_latch.sv``), where the bench sees the
gated clock change without a clock edge.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - The gate against the macro's enable, in both blocks, from every start
       state and for any inputs: ``ce_in`` high implies ``gate_enable`` high at
       every half cycle, the low half before each rising edge included, and
       the macro clock rises at exactly those ``clk_fold`` edges at which the
       gate was open (``gate_enable`` or ``scan_en``) in the half cycle before,
       and at no other time. Proved by induction at depth 4, in under a
       second for each block. No failing case.
     - none
     - none needed
     - ``make review-eco3``, gate proofs
     - in place
   * - P2
     - The miter against ECO 2, from every start state in which both copies
       are equal and for any inputs: the macro read data, the addressed
       memory words, the bank's pipeline registers and gate latch, its forward
       and pre-step words, and the schedule store's hold registers and their
       gate latches are equal at every half cycle. Proved by induction at
       depth 4, in 2 s for the bank and about 5 minutes for the schedule
       store. No failing case. The macro address is held at one arbitrary
       word for a whole trace (one context, with both of its words, in the
       schedule store). Comparing the whole array word by word left the
       induction undecided after 20 minutes with the memories as arrays, and
       after 4 minutes as bits, where the runs were stopped.
     - minor
     - None in ECO 3. Neither gate enable reads the address, so the held word
       stands for every other, but a trace that moves between words is
       covered by that argument and not by the proof.
     - ``make review-eco3``, miter proofs
     - in place, with the gap named
   * - P3
     - Lost edges and glitches at the gate. The latch holds the enable while
       ``clk_fold`` is high, so an enable that changes in the high half can
       neither cut a gated pulse short nor add one. The bench runs the kit's
       model and the proofs' model side by side for 20,000 edges, with the
       enables changing at random 0.1 ns steps (about 32,000 changes while the
       clock is high, 15,000 edges passed and 5,000 blocked): no mismatch and
       no change of the gated clock without a clock edge.
     - none
     - none needed in the RTL. In silicon this holds only while the enable
       meets the gate's setup and hold at its CLK pin (P5).
     - ``make review-eco3``, gate bench
     - in place
   * - P4
     - Scan. In shift, ``scan_en`` opens every gate through SE while ``ce_in``
       is 0, so each macro is clocked at every shift edge and does nothing,
       as in ECO 2, where its clock was not gated. The proofs cover this,
       because ``scan_en`` is free in them. The scan check watches ``ce_in``
       at the macro pins, which ECO 3 leaves unchanged, so its watch still
       holds, but it does not watch the gated clock. In capture the gates
       follow their functional enables. The ``~scan_en`` term of
       ``gate_enable`` changes no gated edge, because SE already opens the
       gate whenever ``scan_en`` is 1.
     - none
     - none needed
     - ``make review-eco3`` (``scan_en`` free, shift cover reached)
     - in place
   * - P5
     - Timing that the layout must cover, not checked here. The gate's enable
       must meet setup at the gate's CLK pin, which sees the edge earlier than
       the macro by the gate's own delay, while the macro itself is clocked
       ``sram_clock_advance`` ahead of the registers around it. In the bank
       the enable path runs from the pair registers through the phase select
       of ``slot_valid``, from ``write_pending`` and from ``warn``. In the
       schedule store it runs from ``read_request``, ``write_enable`` and the
       phase. ``slot_forward`` is out of the gate's path, and ``slot_valid``
       is not. With the gate in the macro's clock path, the macro's input
       hold (address, write data, ``we_in``, ``ce_in``) and its read data
       into the ``bank_clock`` registers depend on where the clock tree hangs
       each gate. The functional constraints hold ``scan_en`` at 0 and the
       shift constraints at 1, so the gate's enable is timed in each mode's
       steady state only, as ``ce_in`` was in ECO 2.
     - moderate
     - The clock gating checks of every ICGx2 and the hold of every macro
       input must be read from the layout's timing at all corners.
     - the layout's timing reports of release 1.4
     - open
   * - P6
     - Port behaviour. ``make eco3-compare`` compares both levels with release
       1.1 with ``scan_en`` held at 0, so the ports in shift and capture rest
       on P1, P2 and P4 at the two blocks. This review did not repeat that
       comparison.
     - minor
     - none needed
     - ``make eco3-compare``, ``make review-eco3``
     - in place, with the gap named
   * - P7
     - A gate that opens wider than its enable allows. Sign-off's draw of the
       channel's control mutants holds one that sets ``clock_enable &
       ~scan_en`` to 1 in a bank wrapper: the macro is clocked at every edge
       outside ``warn``, where ``ce_in`` is low it does nothing, and no port
       changes. The locked benches cannot see it, sign-off's proof compares
       the macro at its pins and keeps it, and a watch bound into sign-off's
       bench is refused as reaching inside the design. The channel then
       catches 13 of 20 control mutants against a bar of 14.
     - moderate
     - The project's watch (``tb/power_intent``), bound to every SRAM
       wrapper in its own runs, requires the macro clock to pulse exactly
       where the gate's enable allows. It fails on that mutant.
     - ``make gate-watch``, ``make gate-watch-bad``; the review's bank miter
       on that mutant proves the bank equal to ECO 2's
       (``make review-eco3-open-gate``)
     - open in sign-off (``signoff/pending``), in place in the project

This review did not check the synthesized or routed netlists, the layout,
timing, the power saved, the ATPG coverage of the gates' enable logic (the
gate latches and their enables are observed only through the macros), the
behaviour of the gates from an unknown start state in four-state simulation,
or the real macros' behaviour at an edge where ``ce_in`` is low, which rests
on the macro models.

Release 1.5
===========

Release 1.5 lays release 1.4's RTL out again with protection against
crosstalk. The plan's review raised five findings, X1 to X5, which the
release answers as below; S1 is the finding against release 1.4 that started
it, and R3 the record of release 1.4's mutant miss. The measures are defined
in *Martinique-MFE specification*, section *Crosstalk targets*, and their
figures are in the run record *Release 1.5: crosstalk of the recovered
grade*.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - X1
     - The router's sign-off aim is not comparable with sign-off: its fitted
       factors move the channel's setup by tens of ps with no coupling, and
       it read the top's ``scan_in[3]`` hold path 4.9 ps better than
       sign-off. A bar on the aim's own slack would fail every release on
       setup and could hide a hold miss.
     - serious
     - The loss is the change at each endpoint from the aim's crosstalk
       terms on against off, both with its fitted terms off; the bar is
       sign-off's slack less that loss. Without its crosstalk terms the aim
       agrees with sign-off (median difference 0 in run XM1).
     - ``make xtalk-delay`` on releases 1.1, 1.3 and 1.4 (run XM1) and on
       release 1.5 in ``make signoff``
     - in place
   * - X2
     - The aim is kept in the database and steers later repairs and port
       buffering, so a stage saved with it changes every later step and the
       rebuild of the released layouts.
     - serious
     - The measure sets the aim in a session of its own on sign-off's
       layout, which writes nothing, and ``make xtalk-delay-bad`` shows it
       refusing an aim that changes nothing. Release 1.5's flow sets the aim
       for its repairs from the clock tree on, because its loss is the
       aim's own figure, with the aim's layout parts off so that ports keep
       their buffers; every session that does not repair ends the aim
       before it times, so views and reports time as sign-off does.
     - byte-for-byte rebuild of releases 1.1 and 1.3 in ``make signoff``
     - in place
   * - X3
     - The kit's Liberty holds no noise data, so a glitch bound has nothing
       behind it, and gating the frozen releases on it would fail them.
     - serious
     - The bound (0.25 of VDD) and the estimate's assumptions stand in the
       specification. Releases 1.1, 1.3 and 1.4 are measured and reported;
       release 1.5 alone is judged (``make xtalk-judge``), and its misses
       stand in ``runs/xtalk_misses.txt`` with their reasons.
     - ``make xtalk-judge-bad``, which fails altered summaries and a stale
       listed miss
     - in place
   * - X4
     - ``scan_en`` is held constant in both modes, so no timing check says
       anything about it.
     - serious
     - The glitch table covers ``scan_en`` and ``scan_mode`` for both modes,
       and a session with ``scan_en`` freed gives its settling at the sinks.
     - the glitch table's static nets and the ``scan_en`` session of
       ``make xtalk-delay``
     - in place
   * - X5
     - A longer proof time on the new configurations alone would move the
       channel's mutant verdict by a setting, on the same RTL.
     - serious
     - No time or other setting changes. The pending row is worded from
       run E9R's logs, naming the step that kept each survivor.
     - the survivors' table in the run record
     - in place
   * - S1
     - Release 1.4's top leaves out the router's crosstalk cures with no
       measure of what that gives up. Run XM1 shows it: 184 of its 754 quiet
       nets over the glitch bound (worst 0.71 of VDD), the strip nets at a
       median coupling share of 0.253 (release 1.3: 0.171) with up to 76 um
       over the channels, and sign-off's slack less the coupling loss at
       -195 ps for setup at the slow corner and -36 ps for hold in shift.
     - serious
     - Release 1.5: repairs from the clock tree on timed with the crosstalk
       terms, quiet nets at three times the spacing with stronger drivers,
       upper layers and repeaters on the untimed ones, clock nets at twice
       the spacing, and stronger gates on the schedule store SRAMs. At the
       top (run SI17) the resets, align and ticks take repeaters too, quiet
       drivers are of size 6 at least, the drivers of the long nets feeding
       the schedule store SRAMs are of size 4 and kept from resizing, and the
       SRAMs are clocked 40 ps ahead. The channel meets the delay bar and
       leaves 2 quiet nets over the glitch bound; the top leaves one setup
       end at the slow corner below 0 (-13.1 ps, a clock gate's enable) and
       29 quiet nets over the bound (worst 0.55, 21 of them clock-gate
       enables), listed with their reasons. Hold repaired with the
       crosstalk terms takes 10.3% of the channel's cells and 15.1% of the
       top's as hold buffers, over the tenth that the specification allows,
       and the top's cells exceed their area goal.
     - the crosstalk measure of releases 1.4 and 1.5 (runs XM1, E10 and
       E11)
     - in place at the channel; open at the top, listed in
       ``runs/xtalk_misses.txt``
   * - R3
     - The channel's benches catch 13 of 20 control mutants against 14 on
       release 1.4's RTL, and the pending row gave no evidence for its
       reading.
     - moderate
     - The run record gives, for each of the seven survivors of run E9R,
       the verdict of sign-off's output proof and of its RAM set-aside, or
       where each stopped. The pending rows are worded from it; no setting
       was changed.
     - the survivors' table in the run record *Release 1.5: crosstalk of
       the recovered grade*
     - recorded; 14 of 20 in runs E10 and E10R, where mutant 96's proof
       settled in time, 13 of 20 in E9R; run MT1 caught 14 of 20 on
       ``mfe_channel_1333_lp`` and its pending row came off

This review did not check whether the router's coupling term matches a
sign-off crosstalk analysis, since no such tool runs here; both measures are
the project's estimates, and the glitch estimate's bound and edge are
assumptions of the specification.

Channel bench as the design bench
=================================

The hardened channel is now judged on its own testbench
(``tb/mfe_channel_tb.sv``, top ``mfe_channel_tb``). The bench plays the top's
stage-1 and clk_step registers at the channel's pins, models the reset and
align pipeline and the four banks at every fold edge, and checks
``read_valid`` at every edge. While ``read_valid`` is 1, ``read_data``,
``read_updated`` and ``read_conflict`` are compared with the model. Between
results all three must be 0, which the RTL holds. The top's bench still tests
the channel in place, and the schedule store macro is no longer named in the
channel's sign-off configuration.

Runs
----

=============================== ======= ==================================================
Run                             Seconds What it drives
=============================== ======= ==================================================
``+test=workload``              0.01    64 word fills, then 256 steps of 8 ops with two on
                                        every bank, random data and byte enables. Prints
                                        ``ops_per_step`` (8) and ``read_latency_steps`` (2).
``+test=traffic +seed=1``       0.01    Random traffic, idle steps, in-phase aligns
``+test=reset +seed=2``         0.01    Reset of 1 to 8 edges at every phase
``+test=align +seed=3``         0.01    Aligns at every phase and inside a reset's tail
``+test=stress +seed=4``        0.01    Triggers inside each other's tails
``+test=mixed +seed=5 +scan=0`` 0.01    Random mix, without the scan boot
``+test=first +seed=6``         0.01    Bundles at restart + 8 (ignored) and + 12
``+test=sweep +seed=7``         0.02    Reset of 1, 2 and 3 edges and align at each fold
                                        edge of one bundle's flight
``+test=forward +seed=9``       0.04    Pair 0 at every op index on the word of the last
                                        pair 1 or one address bit away
=============================== ======= ==================================================

The nine runs take well under a second together in Verilator. Power is taken
from the run named ``test=workload`` by default, so no ``[power]`` entry is
needed. The workload boots without scan shift to keep it out of the power
window.

The bench popped its queue of offered bundles with ``if (... &&
queue.size() > 0) pop else random``. Verilator evaluates that condition again
after the pop, so the last queued bundle was replaced by a random one and the
single bundle of each ``sweep`` case was often idle. The condition is now
taken before the pop.

Mutants
-------

Run B1 (``build/bench_b/sig1``) on the first eight runs caught 29 of 30
drawn and 14 of 20 control mutants. Run B-final added the ``forward`` run and
the longer resets of ``sweep``.

==================== ============ ============ ===========
Run                  Drawn        Control      Lines, branches
==================== ============ ============ ===========
B1                   29 of 30     14 of 20     100%, 100%
B-final              30 of 30     14 of 20     100%, 100%
==================== ============ ============ ===========

Both runs passed the bars (26 of 30, 14 of 20, 90% coverage) on this bench
alone. B-final covered 213 of 213 lines and 29 of 29 branches.

Survivors
---------

Drawn 8, bit 7 of the word comparator of op 3 in bank 0 stuck at 0. It
forwards the last pair 1 word to a pair 0 whose word differs in bit 7 only.
The ``forward`` run now puts each bank's first op at every op index against a
word one bit away and kills it.

Control 105, ``pair0_forward`` stuck at 0. Pair 0 then reads the macro
instead of the forwarding register. Tried: the ``forward`` run with pair 0
on the previous pair 1's word in every mode and with partial writes. The
previous pair 1 writes the word at 4n+5 and pair 0 reads it at 4n+6, so the
macro returns the word that the register holds. A pair 1 write blocked by
warn is always followed by logic_reset, which clears ``pair1_valid`` before
the next pair 0 executes. Only the macro's enable differs.

Control 92 and 103, a read op's ``slot_write`` stuck at 1 in banks 0 and 1.
Tried: reads in every run, forwarded reads, reads of partly known words and
reads next to reset and align. The read then writes its merge base back at
its write edge. That base is the word the macro returned at the read edge or
the forwarding register, which holds the last word written there, so the
macro receives the word it holds. warn changes only at edges that load an odd
phase, so the read and the write edge of a pair are blocked together or not
at all. Only the macro's pins differ.

Control 102, ``pair1_valid`` of bank 0 stuck at 1 in the slot mux. Bank 0
reads its macro at 4n+8 without a pair 1 and loads its forwarding and
pre-step registers at 4n+9. Tried: steps with one op on bank 0 followed by
steps with none, one or two. Results route only the fields of bound pairs,
pair 0 forwards only after a real pair 1, and every bound pair reloads both
registers, so the extra word is never used.

Control 98, the logic_reset clear of ``read_valid``, ``read_updated`` and
``read_conflict``. Tried: reset of one, two and three edges at each fold edge
of a bundle's flight, so that logic_reset rises at 4n+9 before the results at
4n+10. The mutant is reachable, and only the simulation's order masks it.
logic_reset changes only at edges that load an odd phase, but the clk_fold
registers that it clears (``result_window`` and the bank binding) change at
the next edge, which loads an even phase and raises clk_half. In zero-delay
simulation the clk_half registers sample a delta after clk_fold, see
``result_window`` and ``result_valid`` already cleared and load 0 with or
without their own clear. The layout samples both from before that edge, so
without the clear ``read_valid`` rises at 4n+10 inside the reset. The mutant
run simulates in the same order and cannot catch it. The crossing order
check (*Martinique-MFE specification*, section *Crossing order*) finds the
missing clear in the synthesized netlist instead: the exception that lets
``result_window`` change at that edge requires a path from logic_reset to
``read_valid``, and ``make crossing-order-bad`` shows it failing on a copy of
the RTL without the clear.

Control 94, bit 0 inverted on the hold arm of ``hold_count``. The counter
then toggles between 0 and 1 while idle. logic_reset uses only
``hold_count > 1`` and every restart loads 8, so no input and no start state
changes the release edge, and the mutant is equivalent. The verdict depends
on the proof's time alone. Where the proof finishes, as in run E6, the mutant
is replaced by control 110 (``logic_reset_next`` stuck at 0 at the odd-edge
load), which the ``stress`` run catches, and the channel reaches 15 of 20.
Where it does not, as in runs E5 and X1, 94 counts as a survivor and the
channel reaches 14 of 20. Run X1 ran mutant 94 through all ten runs of the
patched bench from 60 random start states (``+verilator+seed+1`` to ``60``)
and none failed. No test can catch it, so the margin on the control bar is
one mutant less than E6 shows.

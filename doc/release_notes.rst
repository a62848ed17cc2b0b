=================================
Martinique-MFE release notes, 1.0
=================================

Release 1.0 of the memory folding engine is built from commit cbc6e63. Its
layout comes from one ``make signoff`` from a clean checkout (run E3, commit
251dad0, whose layout scripts are those of cbc6e63), and its hand-off views
from ``make handoff`` at cbc6e63 on that build (run H1). It contains the block
``mfe_top`` with four placed copies of the hardened partition
``mfe_channel`` and 18 SRAMs, closed at 1.2 GHz at the slow corner of ASAP7
(SS, 0.63 V, 100 C).

Contents
========

``make handoff`` writes every view of both levels into ``build/handoff/``:
GDS, LEF, Liberty at the slow, typical and fast corners, the routed netlist,
SPEF, stand-alone SDC for the func and shift modes, and the pin order. The
views are described in *Martinique-MFE integration*, section *Hand-off
views*, and the ports in *Martinique-MFE interface*.

Verdicts
========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Verdict
   * - sign-off, ``mfe_channel``
     - SIGNOFF PASS (28 checks, lock and levels included)
   * - sign-off, ``mfe_top``
     - SIGNOFF PASS (29 checks)
   * - release bars, ``mfe_channel``
     - SIGNOFF FAIL: mutants, 13 of 20 control mutants caught (65%, at
       least 70%); the other 28 checks pass
   * - release bars, ``mfe_top``
     - SIGNOFF FAIL: levels, because the channel's release verdict fails; the
       other 29 checks pass, mutants among them
   * - project checks
     - every check passes: divider phases, exceptions, scan shift through all
       24 chains, four-state reset, layout targets, flat timing in both modes
       and corners, the hand-off files alone in the timer and the pin-order
       tables; each rejects its bad input (the hand-off check after commit
       cbc6e63, run H1)

Figures
=======

All from run E3 and its flat check F6.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``mfe_channel``
     - ``mfe_top``
   * - setup slack, slow corner
     - +41.3 ps
     - +126.3 ps (+42.6 ps flat)
   * - hold slack, every mode and corner
     - +1.1 ps
     - +6.3 ps (+1.4 ps flat)
   * - die
     - 102.276 x 90.18 um
     - 427.68 x 145.8 um
   * - synthesized cells
     - 12,645
     - 18,874 (69,425 over all levels)
   * - placed standard cells, of them hold buffers
     - 14,588, 533
     - 33,601, 2,466
   * - power in the workload run
     - 32.1 mW
     - 150.8 mW
   * - static IR drop
     - 0.49% (2% allowed)
     - 0.74% (1% allowed)
   * - worst skew, func / shift
     - \-
     - 56.9 ps / 47.1 ps flat
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants killed (control mutants)
     - 100% (70%)
     - 93.3% (95%)

What was not checked, and what stays open
=========================================

- **The release bars are not met.** At a release the channel's mutants count
  only the top's bench, which catches 13 of the 20 control mutants drawn.
  The survivors make no difference at the top's pins in functional mode: the
  write enable of a slot stuck at 1 (twice, a read then writes back the word
  it read), a pair-1 slot valid stuck at 1 (its extra read reaches no
  result), the pair-0 forward stuck at 0 (the memory already holds the word),
  a hold counter bit inverted below its compare, and two clears by the
  channel's ``logic_reset`` that the top's own reset already makes. The
  channel's own bench catches two of them, and it counts outside a release
  (75% there). Catching the rest needs checks inside the channel that the
  top's bench, which also runs on the netlists, cannot make.
- Both SRAM macros have a typical timing view only. Sign-off derates them
  by 10% and marks every path through them as an estimate.
- The channel's timing view gives its latest register as its clock tree
  path. The top is balanced against the real arrival by two buffers ahead of
  each channel's clock pin, and timing the top by the views differs from flat
  timing by a few ps (*Martinique-MFE integration*, section *Views against
  flat timing*).
- Two bench cases fail against the frozen RTL and are listed misses, not
  part of the sign-off lists: ``rst_n`` and an out-of-phase align at the same
  edge in the channel, and reset and align at the first edge from the
  all-ones state at the top (*Martinique-MFE specification*, section
  *Verification plan*).
- The ASAP7 kit has no sign-off DRC deck beyond the flow's, and the layout
  check runs what sign-off runs. No metal fill, power domains or functional
  ECOs were used.
- Hold slack is thin by design, as hold repair pads only the ends that miss
  a measured margin.

=================================
Martinique-MFE release notes, 1.0
=================================

Release 1.0 of the memory folding engine is built from commit @COMMIT@ by one
``make signoff`` from a clean checkout (run E3). It contains the block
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
     - @RELEASE_CHANNEL@
   * - release bars, ``mfe_top``
     - @RELEASE_TOP@
   * - project checks
     - every check passes: divider phases, exceptions, scan shift through all
       24 chains, four-state reset, layout targets, flat timing in both modes
       and corners, the hand-off files alone in the timer and the pin-order
       tables; each rejects its bad input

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

ECO 1 on the routed release
===========================

ECO 1 applies the reset and align patch (``eco/01_reset_align.patch``) to the
routed databases of release 1.0.1 at both levels. Run EC1 is ``make eco-rtl``
and ``make eco-top`` (which makes the channel's ECO first) on the build of
run E4, at commit 871e735; it took 210 s. ES1 is the sign-off of both ECO
configurations on that build.

What the stage does
-------------------

The patched RTL is synthesized as the release is. ``scripts/eco_cones.py``
pairs the registers of the release netlist and the new one by name and
compares every register's next state. The patch makes ``restart`` a gate
after a register, so the divider registers that it feeds change too: six
registers at the channel (``logic_reset``, ``warn``, ``restart_third`` and the
divider's ``phase[1:0]`` and ``half_q``) and seven at the top (with
``step_q``). The release's ``restart`` flop has the next state of the new
``restart_fourth`` and is kept in place under that name. The changed cones
are transplanted into the release's final database, the dead gates are
removed, only the new cells are placed with every other cell locked, the
touched nets are routed again, and the release's finish stage fills and
writes the database, netlist and parasitics. The cone check then compares
every register of the ECO netlist with the patched synthesis.

Results of EC1
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``mfe_channel``
     - ``mfe_top``
   * - registers with a changed next state
     - 6
     - 7
   * - cells added, removed (cone)
     - 18, 10
     - 14, 10
   * - flop renamed in place
     - 1
     - 1
   * - cells resized, moved
     - 0, 0
     - 0, 0
   * - nets rerouted (layout compare)
     - 50
     - 32
   * - DRC and antenna violations after routing
     - 0, 0
     - 0, 0
   * - worst setup, func slow, before and after
     - +31.5 / +29.9 ps (clk_fold)
     - +112.4 / +87.1 ps (clk_fold, the new ``step_q`` path)
   * - worst hold, func fast, before and after
     - +6.4 / +5.9 ps (clk_half)
     - +4.2 / +4.2 ps

These are the router's own reports. The top's shift hold at the fast corner
reads -5.2 ps there before and after the ECO; sign-off reads +6.3 ps on the
same release layout.

Sign-off of the ECO
-------------------

A first run of the channel's configuration (28 checks passed) failed only
the placement hold, on the ten dead cone gates and the renamed flop. They are
now named in the configuration's exceptions with their reason, and the cell
counts are goals. Run ES1 (the configurations of commit 8936869, ``--record``) then
gives:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``mfe_channel_eco1``
     - ``mfe_top_eco1``
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (levels on the channel's ECO run)
   * - setup, hold
     - +39.7 ps, +1.1 ps
     - +85.4 ps, +6.3 ps
   * - cells added, removed, resized, moved
     - 19, 11, 0, 0
     - 15, 11, 0, 0
   * - nets rerouted
     - 60
     - 42
   * - power (workload run)
     - 32.3 mW
     - 151.6 mW
   * - synthesized cells
     - 12,584
     - 18,870

Equivalence and the RTL check compare the ECO netlists with the patched
synthesis and the patched RTL, and the benches of the patched design
descriptions (with the channel's ``together`` case and the top's
``+power_up``) pass on the RTL and on both netlists. Excerpt of the top::

   PASS  equiv        6 of 6 items passed, 99 s
   PASS  frozen       5 of 5 items passed, 167 s
   PASS  rtl          6 of 6 items passed, 216 s
   PASS  mutants      2 of 2 items passed, 683 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS mfe_top_eco1: 30 passed; not applicable: antenna, rebuilt,
     faults, record

Not done
--------

``make signoff`` does not yet build and judge the ECO: EC1 and ES1 were run
by hand on E4's build. The project's own checks (flat timing, hand-off,
scan, four-state reset, targets) were not run on the ECO's databases, and
the hand-off views still come from the release. The review finding E2
(*Martinique-MFE design review*) is not fixed by ECO 1.

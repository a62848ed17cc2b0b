Crossing order in simulation
============================

The RTL relies on a rule that nothing checked: a register on clk_half or
clk_step never sees a clk_fold register change at its own edge. In the
layout such a register samples the value from before the edge, while a
zero-delay simulation, where the divided clocks rise a delta after clk_fold,
samples the value after it. The rule was broken in the read unpack, where
``logic_reset`` clears ``result_window`` at an edge that raises clk_half,
and the channel bench's record of control mutant 98 described exactly that
masking. Run X1 built the check and ran it on release 1.1 and release 1.0.1
(*Martinique-MFE specification*, section *Crossing order*).

The check
---------

``make crossing-order`` synthesizes release 1.1 at both levels (the top with
the channel as a black box), and the timer lists the start registers of
every clk_fold to clk_half and clk_fold to clk_step path with the functional
constraints. A generator writes one bound watch for each listed register
into ``tb/crossing_order/`` and fails when the committed file differs, so
the list follows the netlists. A watch fails the run when its register
changes at a fold edge where its divided clock rises, unless an exception in
``tb/crossing_order/exceptions.toml`` names it and its condition held; each
exception's reason is asserted beside it.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - Divided clock
     - Start flops and macros
     - RTL registers
     - Start and capture pairs
   * - channel
     - clk_half
     - 636
     - 22
     - 25,526
   * - top
     - clk_half
     - 4,258
     - 36
     - 8,574
   * - top
     - clk_step
     - 515
     - 5
     - 1,028

Cases found
-----------

Over every run of both benches (``make crossing-order-sim``), four
exceptions covered every change at a divided edge, and each one's condition
held at every change. ``logic_reset``, ``warn``, ``edge_first``, the
response entries and the banks' forward and hold words never changed at a
divided edge.

.. list-table::
   :header-rows: 1
   :widths: 24 16 30 30

   * - Exception
     - Changes (channel bench, top bench)
     - Register
     - Verdict
   * - ``result_window_reset``
     - 334, 1,440
     - ``result_window`` (read unpack)
     - harmless: its capture registers are cleared at the same edge
   * - ``binding_reset``
     - 52 to 130, 62 to 360 each
     - pair fields, ``result_valid`` and ``result_conflict`` (fold sequencer)
     - harmless: cleared at the first clk_half edge of a reset, and the data
       reach the pins only under ``read_valid``, 0 there
   * - ``response_pointer_reset``
     - none, 144
     - ``write_pointer`` (fabric port)
     - harmless: every response register that compares it is cleared there
   * - ``descriptor_write``
     - none, 208
     - read data of both schedule store macros
     - harmless: a config frame launches no bundle, so the bundle clock gates
       are closed

No change shows at a port in the layout's order, so no functional bug is
listed.

Bad inputs
----------

``make crossing-order-bad`` passed in X1 because the check rejected all three bad inputs of that time:

::

   crossing-order: FAIL, tb/crossing_order/mfe_channel_crossing_order.sv differs from the netlist's list
   crossing-order-generate: FAIL, exception result_window_reset: u_read_unpack.read_conflict has no path
     from u_reset_align.logic_reset, so nothing clears it
   crossing order: mfe_read_unpack.result_window changed at a clk_half edge

The first drops ``u_fold_sequencer.pair0_width[3]`` from the channel's list.
The second is mutant 98's change, the ``logic_reset`` clear of
``read_valid``, ``read_updated`` and ``read_conflict`` removed from a copy
of the RTL, synthesized and listed with ``result_window``'s exception in
place. The third runs the channel's reset run with binds written without
exceptions. The same mutant-98 copy passes all ten channel runs in
simulation with the committed binds: its effect is invisible in zero-delay
order, so only the list's side of the check finds it.

The watches now also assert, at every excused change, that each cleared
register reached by the changed register reads its clear value after that
edge, and that the valid behind the data registers reads 0 after that edge
and after the next one. Two bad inputs joined ``make crossing-order-bad``.
The fabric port's clear of ``read_pointer`` and ``read_select``, gated by
``fab_rsp_valid``, keeps its path in the top's list, yet the top's power-up
reset run fails at a later reset edge with
``u_fabric_port.read_pointer is not cleared``, before the bench sees the
stray response that follows. The channel's reset run with the valid of
``read_data`` inverted fails with
``valid ~u_read_unpack.read_valid is not 0 at the clk_half edge after the change``.
With the regenerated binds, ``make crossing-order``,
``make crossing-order-sim``, ``make crossing-order-sim-release``,
``make crossing-order-sim-eco2`` (release 1.3 on ECO 2's copy of the RTL)
and ``make crossing-order-bad`` passed.

Sign-off and mutants
--------------------

With the binds added to the bench files of the design descriptions, the
sign-off benches passed at both levels of releases 1.0.1 and 1.1 with no
crossing error, but sign-off's design check failed at every configuration
(``bench/inside``: it counts every bind as the bench reaching inside the
design). The binds therefore stay out of the design descriptions, and run in
the project's own simulations of the same benches (``make crossing-order-sim``
for release 1.1 and the 1.333 GHz grade, ``make crossing-order-sim-release``
for 1.0.1), in CI and in ``make signoff``.

The mutant run of ``mfe_channel_eco1`` with the binds caught 30 of 30 drawn
and 14 of 20 control mutants. Control 98 stays a survivor there, because the
mutant run simulates one flattened module and the binds have no target in
it. Control 94 is equivalent (``runs/13_channel_bench.rst``): it ran through
all ten channel runs from 60 random start states (``+verilator+seed+1`` to
``60``) and none failed.

Weaknesses
----------

- The sign-off mutant runs cannot see the crossing order, so control 98
  stays a survivor there, and the channel's control mutants stand at 14 or
  15 of 20 depending on whether mutant 94's proof finishes.
- The watches judge only what the benches reach. The timer's list is
  complete, but an exception's condition is only checked in the runs.
- When ``scan_mode`` falls between two fold edges, the clock mux raises
  clk_half in mid-cycle (seen in the top's power-up reset run). The watch
  ignores that rise; the specification requires a reset after scan mode
  ends.

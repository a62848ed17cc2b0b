Release 1.0.1 from a clean checkout
===================================

Run E4 is ``make signoff`` at commit 119315c, in a fresh clone with
``build/`` an empty folder, on 15 cores. It took 3,055 s (51 minutes), of
which the layout of both levels and their hand-off views took about 10. Run
E4R is ``signoff run signoff/NAME.toml --release`` at both levels on E4's
build, each into a folder of its own (352 s for the channel, 841 s for the
top). The layout is the one of release 1.0: every layout input is unchanged
since commit 251dad0 (run E3), and E4's figures of slack, area and cells
equal E3's.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Verdict
   * - E4, ``mfe_channel``
     - SIGNOFF PASS, 28 passed
   * - E4, ``mfe_top``
     - SIGNOFF PASS, 29 passed
   * - E4, project checks
     - check-dividers, check-exceptions, check-scan, check-xprop,
       check-targets, check-flat (four sessions), handoff-check and
       pin-tables-check PASS; each bad input rejected
   * - E4R, ``mfe_channel`` at a release
     - SIGNOFF PASS, 29 passed
   * - E4R, ``mfe_top`` at a release
     - SIGNOFF PASS, 30 passed (levels on the channel's run in E4)

The channel's release bars now rest on its own bench (run record *Channel
bench as the design bench*). Excerpt of E4R at the channel::

   PASS  bench        12 of 12 items passed, 134 s
   PASS  coverage     3 of 3 items passed, 250 s
   PASS  power        3 of 3 items passed, 269 s
   PASS  gatesim      18 of 18 items passed, 297 s
   PASS  mutants      2 of 2 items passed, 349 s
   figures: bench_ops_per_step=8 bench_read_latency_steps=2 synth_cells=12645
     power_mw=32.302 setup_slack_ns=0.041333 hold_slack_ns=0.001093
   SIGNOFF PASS mfe_channel: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults

and at the top::

   PASS  bench        15 of 15 items passed, 256 s
   PASS  gatesim      24 of 24 items passed, 456 s
   PASS  mutants      2 of 2 items passed, 703 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: bench_ops_per_step=32 bench_read_latency_steps=3 synth_cells=18874
     power_mw=151.52 setup_slack_ns=0.12627 hold_slack_ns=0.006344
   SIGNOFF PASS mfe_top: 30 passed; not applicable: frozen, antenna, rebuilt,
     faults

Mutants
-------

On the channel's own bench 30 of 30 drawn mutants and 14 of 20 control
mutants are caught (100% and 70%, the bars being 26 of 30 and 14 of 20).
The control figure stands exactly at its bar. The six survivors are those of
the run record *Channel bench as the design bench* (92, 94, 98, 102, 103 and
105), with the input sequences tried and the reason that no input at the
channel's pins reaches them. At the top, 28 of 30 drawn and 19 of 20 control
mutants are caught.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - E3 (release 1.0)
     - E4 (release 1.0.1)
     - Workload
   * - ``mfe_channel``
     - 32.1 mW
     - 32.3 mW
     - E3: the top's ``+test=workload`` on channel 0; E4: the channel's own
       ``+test=workload`` (8 operations a step, every bank busy)
   * - ``mfe_top``
     - 150.8 mW
     - 151.5 mW
     - the top's ``+test=workload``, each channel copy counted with its
       channel's own run

The channel's full-rate run is slightly busier than channel 0 of the top's
workload, which explains the 0.2 mW more per channel copy and the 0.7 mW at
the top.

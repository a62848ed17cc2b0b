Release 1.4: baseline and plan
==============================

Release 1.4 recovers power at both levels of the 1.333 GHz grade, and cell
area at the top, against release 1.3. It is judged by the limits of
``mfe_channel_1333_lp`` and ``mfe_top_1333_lp``: the grade's limits with
``power_mw`` at most 33.5 in the channel, and ``power_mw`` at most 156.5 and
``cell_area_um2`` at most 5,000 at the top. The configurations set no
``[power]`` key of their own, so the workload test, its whole length, the mode
``func``, the corner TT and ``clk_fold`` at 0.75 ns are release 1.3's, and the
testbench is the locked one.

The baseline below is release 1.3's ECO 2 at both levels, from the sign-off
runs of E8 (commit a037d8a), broken down with ``make power-breakdown-release``
and ``make strip-nets`` (``mk/power.mk``). The cells-by-origin map comes from
the grade's base layout, whose cells and masters are those of ECO 2 (ECO 2 only
wires four spares again at each level).

Power by group
--------------

Sign-off's power check reports internal, switching and leakage power of the
instances, and the total by clock, sequential, combinational and macro power.
Its macro group holds the SRAMs' own Liberty power, which is the energy of
their clock pin, and the stated power of ``[power] macro_mw`` (3.34 mW for each
bank macro, 2.23 mW for each schedule store macro). At the top each channel
counts with its own run's 35.73 mW.

.. list-table:: Release 1.3 power by group (mW, run E8)
   :header-rows: 1

   * - Group
     - Channel
     - Top
   * - Internal
     - 18.78
     - 14.61
   * - Switching
     - 3.06
     - 5.63
   * - Leakage
     - 0.53
     - 0.28
   * - Clock
     - 1.44
     - 2.73
   * - Sequential
     - 3.47
     - 4.75
   * - Combinational
     - 2.46
     - 5.22
   * - Macro
     - 28.36
     - 155.22
   * - Total
     - 35.73
     - 167.91
   * - Own share (total less four channels at 35.73)
     - 35.73
     - 24.98

The channel's macro group is 15.00 mW of SRAM Liberty power and 13.36 mW of
stated power, so its standard cells draw 7.37 mW. The top's own share of
24.98 mW is 7.83 mW of SRAM Liberty power, 4.46 mW of stated power and
12.69 mW of standard cells.

By unit and origin
------------------

.. list-table:: Release 1.3 power by unit and origin (mW, run E8)
   :header-rows: 1

   * - Level
     - Part
     - Power
   * - Channel
     - Each bank (its SRAM 3.75 mW of it)
     - 4.34 to 4.39
   * - Channel
     - Fold sequencer
     - 1.49
   * - Channel
     - Read unpack
     - 0.99
   * - Channel
     - Clock tree
     - 1.43
   * - Channel
     - Repair of slew and capacitance
     - 0.51
   * - Top
     - Schedule store (its two SRAMs 7.83 mW of it)
     - 8.39
   * - Top
     - Fabric port
     - 3.33
   * - Top
     - Step dispatch
     - 1.87
   * - Top
     - Repair of slew and capacitance (8,647 cells)
     - 3.47
   * - Top
     - Clock tree (984 cells)
     - 2.68
   * - Top
     - Hold repair (2,169 cells)
     - 0.31
   * - Top
     - Input port buffers (577 cells)
     - 0.27

The top's 5,570 um2 of standard cells are 4,289 um2 of netlist cells (3,610 of
them the 9,903 scan flops), 706 um2 of slew and capacitance repair, 181 um2 of
hold repair, 162 um2 of clock tree, 120 um2 of scan cells, 57 um2 of spares and
42 um2 of port buffers.

The strip nets
--------------

3,648 nets join the top's south strip to the four channels: 2,568 into the
channels and 1,080 out of them. They carry 30.7 mm of wire (M2 3.1, M3 6.2,
M4 7.5, M5 6.8, M6 5.8, M7 1.3 mm) and 5.0 pF of wire against 6.2 pF of pins
at TT. 2,392 of them have under 1 fF of wire. Only 1,362 of the top's 8,647
slew and capacitance repair cells sit on them, 941 of those in the ten rows
below the channels. The rest of the repair is inside the strip.

Causes
------

The sign-off reports and the layout logs point at three causes.

- The SRAM's clock pin draws 1.345 pJ at each edge whether or not ``ce_in`` is
  set, 3.59 mW per macro at 0.75 ns. That is 15.0 mW of the channel's
  35.73 mW and 7.2 mW of the top's own share. In the workload ``ce_in`` is set
  72% of the time in the banks and 49% in the schedule store.
- At global routing the router reported 5,813 nets into or over blocks (the
  channels and the schedule store SRAMs) that it gave sharper edges, and put
  5,862 buffers on 5,595 nets and resized 2,922 cells. This is its own cure
  of crosstalk, which no limit asks for: slew and capacitance found only 64
  and 1 violations there. The cells-by-origin table counts these buffers as
  slew and capacitance repair on global routes (5,214 cells, 534 um2 by
  master).
- Timing-driven global placement keeps its buffers and resizes (3,155 cells
  at the top), while setup at the top closed 50 ps ahead in release 1.3.

Plan
----

The plan was written from the baseline before the first layout of the
release. Savings are expected values from the baseline.

.. list-table:: Measures of release 1.4
   :header-rows: 1

   * - Measure
     - Cause it answers
     - Expected saving
   * - ECO 3: a clock gate ahead of each SRAM's clock, enabled where the
       macro may be enabled
     - SRAM clock energy at edges where ``ce_in`` is low
     - Channel 4.0 mW (4 x 3.59 x 0.28); top 3.7 mW own (2 x 3.59 x 0.51)
       and 16.2 mW through the channels
   * - The top without the router's crosstalk cures
     - 5,862 cure buffers and 2,922 resizes at global routing
     - Up to 534 um2 and 1 to 2 mW of the top's 3.47 mW of repair power
   * - Long strip nets on upper layers for the repair's estimate
     - Buffers of long wires in the strip
     - Judged at placement before it is taken
   * - No change to the channel's input port buffers
     - They draw 0.09 mW in the channel and set its pins' load, which the
       hand-off views and port budgets carry
     - None

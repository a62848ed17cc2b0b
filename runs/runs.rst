Runs
====

Every run below was made at the slow corner (SS, 0.63 V, 100 C) for setup and
at the fast corner for hold, with 5% OCV and the specification's uncertainty.
Slacks are the worst over all clocks of the functional mode; a sign-off run's
hold is the worst over both modes and all corners. The records beside this
table give the cause and the fix of each run that decided something.

.. list-table::
   :header-rows: 1
   :widths: 6 10 10 16 10 6 10 8 6 18

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - S1
     - 0d222fc
     - both
     - synthesis
     - -16.5 / +41.5 ps (ideal)
     - -70.7 / 0 ps
     - n/a
     - n/a
     - n/a
     - 12,645 / 18,876 cells
   * - P1
     - be8c252
     - channel
     - detailed placement
     - +3.1 ps (ideal clocks)
     - 0
     - -8.8 ps (ports)
     - 0 (trial)
     - n/a
     - core 100.1 x 85.9 um
   * - P2
     - be8c252
     - top
     - detailed placement
     - +143.1 ps (ideal clocks)
     - 0
     - -4.3 ps (ports)
     - 6 tracks (trial)
     - n/a
     - die 427.5 x 145.8 um
   * - R1
     - 35185d8 (earlier floorplan)
     - channel
     - detailed routing, stopped (DRT-0073)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - core 100.1 x 85.9 um
   * - R2
     - 35185d8
     - channel
     - GDS
     - +36.1 ps
     - 0
     - +10.8 ps
     - 0
     - 0
     - core 100.1 x 85.9 um
   * - R3
     - 35185d8
     - top
     - GDS
     - +60.9 ps
     - 0
     - +10.5 ps
     - 0
     - 0
     - die 427.7 x 145.8 um
   * - C1
     - 35185d8
     - channel
     - whole sign-off, FAIL (netlist name clash, mutants)
     - +35.2 ps
     - 0
     - +8.9 ps
     - 0
     - 0
     - die 9,223 um2
   * - C2
     - 41aee3c
     - channel
     - whole sign-off, **PASS**
     - +38.0 ps
     - 0
     - +10.7 ps
     - 0
     - 0
     - die 9,223 um2, 55.9% placed
   * - T1
     - 41aee3c
     - top
     - whole sign-off, FAIL (VSS drop 1.53%)
     - +40.4 ps
     - 0
     - +9.5 ps
     - 0
     - 0
     - die 62,356 um2
   * - T2
     - 5b7ed0d
     - top
     - whole sign-off, **PASS**
     - +36.4 ps
     - 0
     - +4.4 ps
     - 0
     - 0
     - die 62,356 um2, IR 0.75%
   * - F1
     - 41aee3c
     - both, flat
     - flat timing, FAIL (clk_scan skew 111.4 ps)
     - +38.7 ps
     - 0
     - +5.9 ps
     - n/a
     - n/a
     - n/a
   * - F2
     - 5b7ed0d
     - both, flat
     - flat timing, FAIL (shift skew 122.1 ps, hold -27.9 ps)
     - +38.7 ps
     - 0
     - -27.9 ps
     - n/a
     - n/a
     - n/a
   * - L1
     - before 8397802
     - channel
     - GDS, hold classes
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 1,867 hold buffers
   * - L2
     - before 8397802
     - both
     - GDS, hold classes
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 427 / 4,081 hold buffers
   * - L3
     - before 8397802
     - both
     - GDS, sign-off slack
     - +41.3 / +112.9 ps
     - 0
     - +1.1 / +2.0 ps
     - 0
     - 0
     - 525 / 2,413 hold buffers
   * - F3
     - before 8397802
     - both, flat
     - flat timing, FAIL (port hold -6.9 ps)
     - +42.6 ps
     - 0
     - -6.9 ps
     - n/a
     - n/a
     - n/a
   * - L4
     - 8397802
     - both
     - GDS, sign-off slack
     - +41.3 / +98.3 ps
     - 0
     - +1.1 / +1.7 ps
     - 0
     - 0
     - 525 / 2,545 hold buffers
   * - F4
     - 8397802
     - both, flat
     - flat timing, PASS in both modes
     - +42.6 ps
     - 0
     - +1.1 ps
     - n/a
     - n/a
     - n/a
   * - E1
     - b5f3a54
     - both, clean checkout
     - make signoff: SIGNOFF PASS at both levels, check-targets FAIL (top hold buffers 11.6%)
     - +41.3 / +81.3 ps
     - 0
     - +1.1 / +2.5 ps
     - 0
     - 0
     - 533 / 4,050 hold buffers
   * - L5
     - 7904128
     - top
     - GDS on E1's placement, result gates delayed
     - n/a
     - 0
     - n/a
     - 0
     - 0
     - 2,466 hold buffers
   * - E2
     - 7904128
     - both, clean checkout
     - make signoff: SIGNOFF PASS at both levels, every project check passes
     - +41.3 / +126.3 ps
     - 0
     - +1.1 / +6.3 ps
     - 0
     - 0
     - 533 / 2,466 hold buffers
   * - F5
     - 7904128
     - both, flat
     - flat timing in E2, PASS in both modes
     - +42.6 ps
     - 0
     - +1.4 ps
     - n/a
     - n/a
     - n/a
   * - E3
     - 251dad0
     - both, clean checkout
     - make signoff: SIGNOFF PASS at both levels, every project check passes but handoff-check (top shift setup 3.7 ps off)
     - +41.3 / +126.3 ps
     - 0
     - +1.1 / +6.3 ps
     - 0
     - 0
     - 533 / 2,466 hold buffers
   * - F6
     - 251dad0
     - both, flat
     - flat timing in E3, PASS in both modes
     - +42.6 ps
     - 0
     - +1.4 ps
     - n/a
     - n/a
     - n/a
   * - H1
     - cbc6e63
     - both, E3's build
     - make handoff handoff-check: PASS at both levels
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - CI3
     - ba9dd7a
     - both, clean checkout
     - make ci: 16 steps passed in 547 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - CI4
     - c8e4f5c
     - both, clean checkout
     - make ci: 16 steps passed in 460 s on an idle machine
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - E4
     - 119315c
     - both, clean checkout
     - make signoff: SIGNOFF PASS at both levels, every project check passes, 3,055 s
     - +41.3 / +126.3 ps
     - 0
     - +1.1 / +6.3 ps
     - 0
     - 0
     - 533 / 2,466 hold buffers
   * - E4R
     - 119315c
     - both, E4's build
     - signoff --release: SIGNOFF PASS at both levels (channel mutants 100%, control 70%)
     - +41.3 / +126.3 ps
     - 0
     - +1.1 / +6.3 ps
     - 0
     - 0
     - n/a

   * - EC1
     - 871e735
     - both, E4's build
     - ECO 1 transplanted, placed and routed: 0 DRC, 0 antenna, 210 s
     - +29.9 / +87.1 ps (router)
     - 0
     - +5.9 / +4.2 ps (router)
     - 0
     - 0
     - 18+1 / 14+1 cells added
   * - ES1
     - 8936869
     - both, EC1's layout
     - sign-off of the ECO configurations: SIGNOFF PASS at both levels
     - +39.7 / +85.4 ps
     - 0
     - +1.1 / +6.3 ps
     - 0
     - 0
     - 0 cells moved
   * - E5
     - c5de5db
     - both, clean checkout
     - make signoff with ECO 1: SIGNOFF PASS for both ECO configurations, every project check passes on the ECO's databases, 3,840 s
     - +39.7 / +85.4 ps
     - 0
     - +1.1 / +6.3 ps
     - 0
     - 0
     - 0 cells moved
   * - E5R
     - c5de5db
     - both, E5's build
     - signoff --release: SIGNOFF PASS at the channel, SIGNOFF FAIL at the top (its ECO database overwritten during the run by make picture-eco)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - CI6
     - aef5172
     - both, clean checkout
     - make ci: 18 steps passed in 627 s, beside E6
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - E6
     - aef5172
     - both, clean checkout
     - make signoff with ECO 1: SIGNOFF PASS for both ECO configurations, every project check passes on the ECO's databases, 3,779 s
     - +39.7 / +85.4 ps
     - 0
     - +1.1 / +6.3 ps
     - 0
     - 0
     - 0 cells moved
   * - E6R
     - aef5172
     - both, E6's build
     - signoff --release on both ECO configurations: SIGNOFF PASS at both levels (30 and 31 checks)
     - +39.7 / +85.4 ps
     - 0
     - +1.1 / +6.3 ps
     - 0
     - 0
     - n/a
   * - CI7
     - 8e99227
     - both, clean checkout
     - make ci: 18 steps passed in 587 s on an idle machine
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - G1
     - 92723ab
     - both, 1.333 GHz grade
     - make layout-grade, sign-off of both grade configurations and every project check: channel SIGNOFF PASS; top passed every check but levels (the channel's run predated a comment change); flat +29.4 ps
     - +37.1 / +14.6 ps
     - 0
     - +10.1 / +3.7 ps
     - 0
     - 0
     - 11,645 / 18,872 cells
   * - X1
     - 92723ab
     - both, RTL
     - crossing order check: lists, every bench run with the watches, three bad inputs rejected; channel mutants 30 of 30, control 14 of 20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - CI8
     - 0bcaf50
     - both, clean checkout
     - make ci: 23 steps passed in 811 s, beside run E7
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - E7
     - 0bcaf50
     - both grades, clean checkout
     - make signoff of both grades: SIGNOFF PASS for the four configurations, frozen and record checks included, every project check passes on both grades, 7,021 s
     - +39.7 / +85.4 ps (1.2 GHz), +37.1 / +14.6 ps (1.333 GHz)
     - 0
     - +1.1 / +6.3 ps, +10.1 / +3.7 ps
     - 0
     - 0
     - release 1.1 byte for byte as E6, grade as G1
   * - E7R
     - 0bcaf50
     - both grades, E7's build
     - signoff --release on the four configurations: SIGNOFF PASS at each (30 and 31 checks for each grade)
     - as E7
     - 0
     - as E7
     - 0
     - 0
     - n/a
   * - CI9
     - 0cc5235
     - both, clean checkout
     - make ci: 23 steps passed in 896 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - G2
     - 1017e04, d17eff9
     - both, 1.333 GHz grade with spares
     - spare cells with a flop of each control clock in every group: channel SIGNOFF PASS; top trees stretched, 4,974 hold buffers (13.8%), make checks-grade failed
     - +42.3 ps channel
     - 0
     - +5.4 ps channel
     - 0
     - 0
     - 225 / 528 spare cells
   * - G3
     - d17eff9
     - both, 1.333 GHz grade with spares
     - spare flops beside the control units only: both SIGNOFF PASS, 2,133 hold buffers (6.5%) at the top; spare flops up to 82.1 um from their registers, spare check failed
     - +40.8 / +104.7 ps
     - 0
     - +6.7 / +1.6 ps
     - 0
     - 0
     - 215 / 475 spare cells
   * - G4
     - d17eff9 with 12 fabric port groups (not committed)
     - top, 1.333 GHz grade with spares
     - spare groups cut by equal register counts: a clk_half register 56.3 um from its nearest spare flop, spare check failed
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 603 spare cells
   * - G5
     - 79ae929
     - both, 1.333 GHz grade with spares
     - the base of release 1.3: groups and flops by cells of equal size; both SIGNOFF PASS, spare check and every project check pass; flat +52.0 / +2.7 ps
     - +49.7 / +49.7 ps
     - 0
     - +7.4 / +5.3 ps
     - 0
     - 0
     - 215 / 583 spare cells, 11,645 / 18,871 cells
   * - EC2
     - 5717661
     - both, ECO 2 on G5
     - metal-only ECO from four spares at each level: both SIGNOFF PASS with base_layers frozen and no cell added, removed, moved or resized; every project check passes; flat +52.0 / +2.7 ps
     - +49.7 / +49.7 ps
     - 0
     - +7.4 / +5.3 ps
     - 0
     - 0
     - 12 / 11 nets rerouted, +74.4 / +29.6 um of wire
   * - CI10
     - 79ae929
     - both, clean checkout
     - make ci: 31 steps passed in 1,036 s, ECO 2's and the spare checks included
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - E8
     - a037d8a
     - release 1.1 and release 1.3, clean checkout
     - make signoff: SIGNOFF PASS for the six configurations, record, frozen and goals included; every project check passes on the three databases; 4,176 s
     - +39.7 / +85.4 ps (1.1), +49.7 / +49.7 ps (1.3)
     - 0
     - +1.1 / +6.3 ps, +7.4 / +5.3 ps
     - 0
     - 0
     - release 1.1 byte for byte as E7, base as G5, ECO 2 as EC2
   * - E8R
     - a037d8a
     - the six configurations
     - signoff --release on E8's build, one at a time: SIGNOFF PASS at all six; channels 30 of 30 and control 15 of 20, tops 28 of 30 and 19 of 20
     - as E8
     - 0
     - as E8
     - 0
     - 0
     - n/a
   * - CI11
     - 50f60cd
     - both, clean checkout
     - make ci: 31 steps passed in 909 s, beside run E8R
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - LP1
     - 2146630 and the first ECO 3
     - both, release 1.4
     - gates on the chip enable, no crosstalk cures at the top: gate enables -118.4 ps after the tree, repaired with 10,044 resizes; top 5,127 um2, 1,587 hold ends at the step dispatch
     - +11.4 ps channel after the tree
     - 0
     - n/a
     - 0
     - 0
     - top 5,127 um2
   * - LP2
     - 16ff301, balance 0
     - both, release 1.4
     - ECO 3's early gate enable, gated SRAMs hung by their gates; channel 32.34 mW (PS1); 1,756 hold ends at the step dispatch
     - +30.7 ps channel (flow)
     - 0
     - +8.7 ps channel (flow)
     - 0
     - 0
     - top 5,128 um2
   * - LP3
     - 16ff301
     - top, release 1.4
     - divided trees aimed 12 ps ahead of the fold tree: 885 hold ends at the step dispatch
     - +88.0 ps (flow)
     - 0
     - +4.1 ps (flow)
     - 0
     - 0
     - top 5,005 um2
   * - LP4
     - 4583e43
     - top, release 1.4
     - no repairs kept from timing-driven placement; PS5 fails hold in shift (-0.8 ps) and 16 output port buffers; upper layers judged at placement, not taken
     - +62.3 ps (flow)
     - 0
     - +4.1 ps (flow), -0.8 ps (PS5)
     - 0
     - 0
     - top 4,981.7 um2, 149.51 mW
   * - LP5
     - 0bda1cf
     - top, release 1.4
     - outputs driven by a channel buffered, hold padded to 8 ps on extracted wires; channel rebuilt byte for byte; PS6 and PS7 SIGNOFF OPEN (channel control mutants 13 of 20)
     - +42.7 / +87.8 ps
     - 0
     - +4.5 / +1.1 ps
     - 0
     - 0
     - 32.34 / 149.32 mW, top 4,891.5 um2
   * - E9
     - 9c71184
     - releases 1.1, 1.3 and 1.4, clean checkout
     - make signoff: SIGNOFF PASS for the six configurations of releases 1.1 and 1.3, SIGNOFF OPEN for mfe_channel_1333_lp (control mutants 13 of 20) and mfe_top_1333_lp (levels); every project check passes on the four databases; 6,897 s
     - +39.7 / +85.4 ps (1.1), +49.7 / +49.7 ps (1.3), +42.7 / +87.8 ps (1.4)
     - 0
     - +1.1 / +6.3 ps, +7.4 / +5.3 ps, +4.5 / +1.1 ps
     - 0
     - 0
     - releases 1.1 and 1.3 byte for byte as E8, release 1.4 as LP5
   * - E9R
     - 9c71184
     - the eight configurations
     - signoff --release on E9's build, one at a time: SIGNOFF PASS at the six of releases 1.1 and 1.3 (channels control 15, 14 and 15 of 20, tops 19 of 20); SIGNOFF FAIL at mfe_channel_1333_lp (control mutants 13 of 20) and mfe_top_1333_lp (levels)
     - as E9
     - 0
     - as E9
     - 0
     - 0
     - n/a
   * - CI12
     - 9c71184
     - both, clean checkout
     - make ci: 38 steps passed in 1,445 s, beside run E9's layouts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - XM1
     - 6102567
     - the six layouts of E9
     - crosstalk measure of releases 1.1, 1.3 and 1.4 on E9's sign-off folders; worst setup less loss at SS -122.8 / -112.9, -78.0 / -203.8, -135.0 / -195.4 ps; quiet nets over the glitch bound 34 / 293, 19 / 310, 26 / 184
     - as E9
     - n/a
     - as E9
     - n/a
     - n/a
     - n/a
   * - SI1
     - b907709, settings uncommitted
     - both, release 1.5
     - repairs timed with the crosstalk terms from the tree on, quiet nets spaced 3x, clocks 2x; every delay row held in the channel (+1.8 ps), top -7.1 ps at func SS setup; 4 and 84 quiet nets over the bound
     - +61.6 / +70.1 ps
     - 0
     - +8.2 / +7.9 ps
     - 0
     - 0
     - channel estimate 31.99 mW
   * - SI2
     - b907709, settings uncommitted
     - both, release 1.5
     - quiet drivers of size 3, long quiet nets on upper layers, the top's first reset and align stages protected; -2.0 / -9.9 ps at func SS setup; 3 and 89 quiet nets over; top fails electrical (scan_mode slew 0.47 ns)
     - +59.6 / +84.4 ps
     - 0
     - +7.9 / +8.8 ps
     - 0
     - 0
     - n/a
   * - SI3
     - b907709, settings uncommitted
     - both, release 1.5
     - repeaters on every quiet net over 40 um, drivers of size 4 and 8, 10 ps extracted setup margin; channel holds every delay row (+1.9 ps), 4 quiet nets over; top flow ends at -114.5 / -148.3 ps, not signed off
     - +56.6 ps channel
     - 0
     - +7.2 ps channel
     - 0
     - 0
     - n/a
   * - SI4
     - b907709, settings uncommitted
     - both, release 1.5
     - repeaters on the scan enables and ticks (and the top's resets and align), kept drivers of size 3; channel holds every delay row (+3.3 ps), 2 quiet nets over; top flow -93.8 ps
     - +65.5 ps channel
     - 0
     - +8.7 ps channel
     - 0
     - 0
     - channel 2,138.1 um2, estimate 31.81 mW; top 5,155.6 um2
   * - SI5
     - b907709, settings uncommitted
     - top, release 1.5
     - repeaters on the scan enables only, no kept drivers; tree -95.7 ps on SI4's channel views, flow -92.1 ps
     - flow -92.1 ps
     - n/a
     - flow
     - 0
     - 0
     - top 5,115.7 um2
   * - SI6
     - b907709, settings uncommitted
     - top, release 1.5
     - SRAM inputs spaced 2x, SRAMs aimed 12 ps ahead; global route -706.9 ps, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - SI7
     - b907709, settings uncommitted
     - top, release 1.5
     - SRAMs aimed 12 ps ahead; -70.9 ps at func SS setup on 113 ends; 100 quiet nets over
     - +62.4 ps
     - n/a
     - +7.5 ps
     - 0
     - 0
     - top 5,348.5 um2
   * - SI8
     - 2a6f2cc
     - top, release 1.5
     - ICGx5 gates on the schedule store SRAMs; -76.4 ps at func SS setup on 63 ends, every other row above 0; 89 quiet nets over
     - +51.6 ps
     - n/a
     - +7.7 ps
     - 0
     - 0
     - top 5,200.3 um2
   * - SO1
     - 2a6f2cc
     - channel, release 1.5
     - whole sign-off of SI4 with --record: SIGNOFF OPEN, 28 passed, control mutants 13 of 20 pending
     - +65.5 ps
     - 0
     - +8.7 ps
     - 0
     - 0
     - 32.751 mW, 2,138.1 um2
   * - SO2
     - 2a6f2cc
     - top, release 1.5
     - whole sign-off of SI8 with --record: every check passed but goals (cell area 5,200.3 um2) and levels (the channel's)
     - +51.6 ps
     - 0
     - +7.7 ps
     - 0
     - 0
     - 151.81 mW, 5,200.3 um2
   * - E10
     - a19b972
     - releases 1.1, 1.3 and 1.5, clean checkout
     - make signoff: SIGNOFF PASS for the six configurations of releases 1.1 and 1.3 and for mfe_channel_1333_si (control mutants 14 of 20), SIGNOFF OPEN for mfe_top_1333_si (cell area goal); 58 project checks pass, checks-si (hold buffer share) and check-flat-si (clk_half skew 100.3 ps) fail, cells-origin-si and power-breakdown-si failed on the quiet repeaters and pass at dada447; 5,917 s
     - +39.7 / +85.4 ps (1.1), +49.7 / +49.7 ps (1.3), +65.5 / +51.6 ps (1.5)
     - 0
     - +1.1 / +6.3 ps, +7.4 / +5.3 ps, +8.7 / +7.7 ps
     - 0
     - 0
     - releases 1.1 and 1.3 byte for byte as E9, release 1.5 as SI4 and SI8; 32.75 / 151.81 mW, top 5,200.3 um2
   * - E10R
     - a19b972
     - the eight configurations
     - signoff --release on E10's build, one at a time: SIGNOFF PASS at the six of releases 1.1 and 1.3 (channels control 15 of 20, tops 19 of 20) and at mfe_channel_1333_si (control 14 of 20); SIGNOFF FAIL at mfe_top_1333_si (cell area goal)
     - as E10
     - 0
     - as E10
     - 0
     - 0
     - n/a
   * - CI13
     - a19b972
     - both, clean checkout
     - make ci: 34 of 35 steps passed in 757 s beside run E10; review-eco2-bad failed, which had relied on review-eco2 making its folder (fixed at b0aa05f)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - CI14
     - dada447
     - both, clean checkout
     - make ci: 35 steps passed in 782 s, beside run E10R
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - CI15
     - 5f7dd60
     - both, clean checkout
     - make ci: 35 steps passed in 764 s, alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - MT1
     - 28971c2
     - channel, release 1.4
     - signoff --only lock,design,bench,mutants on mfe_channel_1333_lp: 14 of 20 control mutants, mutant 96 equivalent at 16.2 s; nothing fails under the pending row, which came off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - SI10
     - 28971c2 +
     - top, release 1.5
     - global route: SRAM input cone nets spaced on M4-M7; -474.7 / -688.6 ps before repair, stopped
     - -474.7 ps
     - -59,924 ps
     - -51.8 ps
     - 2,526
     - n/a
     - n/a
   * - SI11
     - 28971c2 +
     - top, release 1.5
     - repeaters on reset, align and tick trees; slack less loss -105.3 ps at func SS setup, 52 quiet nets over
     - +79.4 ps
     - n/a
     - +4.3 ps
     - 0
     - 0
     - top 5,202.6 um2
   * - SI12
     - 28971c2 +
     - top, release 1.5
     - SI11 with SRAM input cone drivers of size 4, resized back by hold repair; -107.1 ps, 54 over
     - +83.1 ps
     - n/a
     - +5.7 ps
     - 0
     - 0
     - n/a
   * - SI13
     - 28971c2 +
     - top, release 1.5
     - SI8 with SRAMs 40 ps ahead; global route -185.1 ps, stopped
     - -185.1 ps
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - SI14
     - 28971c2 +
     - top, release 1.5
     - SRAMs 40 ps ahead, quiet drivers of size 6, repeaters at 30 um; -72.8 ps on 122 ends, 24 over
     - +77.2 ps
     - n/a
     - +7.7 ps
     - 0
     - 0
     - top 5,151.0 um2
   * - SI15
     - 28971c2 +
     - top, release 1.5
     - SI14 with SRAMs 12 ps ahead and a second extracted repair: flow -137.9 ps, not signed off
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
   * - SI16
     - 28971c2 +
     - top, release 1.5
     - repeaters on clock-gate and SRAM enables: global route -280.0 ps on a chained gate enable, stopped
     - -280.0 ps
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - SI17
     - 1fd2dd8
     - top, release 1.5
     - SI14 with SRAM input cone drivers of size 4 kept; -13.1 ps on 1 end, 29 over; flat timing passes
     - +84.7 ps
     - n/a
     - +8.8 ps
     - 0
     - 0
     - top 5,213.6 um2
   * - SI18
     - 28971c2 +
     - top, release 1.5
     - SI14 with SRAMs 75 ps ahead: flow -87.7 ps, not signed off
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - top 5,142.7 um2
   * - SI19
     - 28971c2 +
     - top, release 1.5
     - SI17 with SRAMs 75 ps ahead; -39.8 ps, 31 over
     - +63.5 ps
     - n/a
     - +8.7 ps
     - 0
     - 0
     - n/a
   * - SI20
     - 28971c2 +
     - top, release 1.5
     - SI17 with repeaters by groups of loads, four rounds; -7.8 ps on 1 end, 56 over
     - +85.1 ps
     - n/a
     - +9.5 ps
     - 0
     - 0
     - top 5,318.9 um2
   * - SI21
     - 28971c2 +
     - top, release 1.5
     - SI20 with the divided trees 30 ps ahead: hold buffers 22.2%, not signed off
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
   * - SI22
     - 28971c2 +
     - top, release 1.5
     - SI17 with three rounds of repeaters; -18.2 ps, 45 over
     - +80.8 ps
     - n/a
     - +9.0 ps
     - 0
     - 0
     - top 5,243.3 um2
   * - SI23
     - 28971c2 +
     - top, release 1.5
     - SI17 with the divided trees level with the fold tree: hold buffers 19.2%, stopped
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - top 5,434.1 um2
   * - SO3
     - 1fd2dd8
     - top, release 1.5
     - whole sign-off of SI17 with --record: every check passed but goals (cell area 5,213.6 um2) and levels (the development channel folder)
     - +84.7 ps
     - 0
     - +8.8 ps
     - 0
     - 0
     - 151.53 mW, 5,213.6 um2
   * - E11
     - 1fd2dd8
     - releases 1.1, 1.3 and 1.5, clean checkout
     - make signoff: SIGNOFF PASS for the six configurations of releases 1.1 and 1.3 and for mfe_channel_1333_si (control mutants 14 of 20), SIGNOFF OPEN for mfe_top_1333_si (cell area goal); 60 project checks pass, checks-si fails (hold buffer share); 5,819 s
     - +39.7 / +85.4 ps (1.1), +49.7 / +49.7 ps (1.3), +65.5 / +84.7 ps (1.5)
     - 0
     - +1.1 / +6.3 ps, +7.4 / +5.3 ps, +8.7 / +8.8 ps
     - 0
     - 0
     - releases 1.1 and 1.3 and the 1.5 channel byte for byte as E10, the 1.5 top as SI17; 32.75 / 151.53 mW, top 5,213.6 um2
   * - E11R
     - 1fd2dd8
     - the eight configurations
     - signoff --release on E11's build, one at a time: SIGNOFF PASS at the six of releases 1.1 and 1.3 (channels control 15 of 20, tops 19 of 20) and at mfe_channel_1333_si (control 14 of 20); SIGNOFF FAIL at mfe_top_1333_si (cell area goal)
     - as E11
     - 0
     - as E11
     - 0
     - 0
     - n/a
   * - CI16
     - 7f5aa87
     - both, clean checkout
     - make ci: 35 steps passed in 762 s, beside run E11
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - CI17
     - fa45a82
     - both, clean checkout
     - make ci: 35 steps passed in 755 s, alone, on the final tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - EC4-1
     - 311afc6+
     - both, release 1.3.1
     - ECO 4 from spares on ECO 2's databases: NOR2 of logic_reset and rst_n behind its hold buffer, AO21 onto both D nets; metal and vias only, 0 DRC; slacks of clk_fold from the layout's own reports, as in EC4-2 to EC4-6
     - -82.5 / -64.6 ps
     - -156.7 / -127.6 ps
     - n/a
     - 0
     - 0
     - no cell changed
   * - EC4-2
     - 311afc6+
     - both, release 1.3.1
     - as EC4-1 with an INV of rst_n into each AO21's A2 input
     - -52.0 / -35.6 ps
     - -99.4 / -69.7 ps
     - n/a
     - 0
     - 0
     - no cell changed
   * - EC4-3
     - 311afc6
     - both, release 1.3.1
     - as EC4-2 with rst_n taken ahead of the channel's hold buffer (before_hold)
     - +18.8 / +43.1 ps
     - 0
     - +10.4 / +6.8 ps (fast)
     - 0
     - 0
     - six spares a level, 11 nets routed again
   * - EC4-4
     - 311afc6
     - both, release 1.1.1
     - ECO 4's cones on ECO 1's databases: 13 added, 7 removed in the channel, 9 and 4 at the top; sign-off failed the channel's port-buffer check (rst_n wired to the port net)
     - +27.7 / +87.4 ps
     - 0
     - +10.0 / +7.0 ps (fast)
     - 0
     - 0
     - n/a
   * - EC4-5
     - baf02a7
     - both, release 1.1.1
     - as EC4-4 with the cone's rst_n behind the port buffer
     - +29.4 / +74.6 ps
     - 0
     - +10.0 / +7.0 ps (fast)
     - 0
     - 0
     - n/a
   * - EC4-6
     - 311afc6
     - both, release 1.5.1
     - ECO 4 from spares on release 1.5's databases, the plan of EC4-3; the channel's rst_n reaches the stage through an HB3xp67 and a BUFx2, so the term stays behind both
     - +5.3 / +107.8 ps
     - 0
     - +9.6 / +10.5 ps (fast)
     - 0
     - 0
     - six spares a level
   * - EC4-7
     - 3c85934
     - both, release 1.5.1
     - as EC4-6 with the plan stepping back over the BUFx2 that hold repair put nearest rst_n_second, and the new nets at the quiet spacing; slack less crosstalk loss -36.0 ps in EC4-6 and -20.6 ps here at warn's D
     - +21.6 / +108.6 ps
     - 0
     - +9.6 / +10.5 ps (fast)
     - 0
     - 0
     - six spares a level
   * - SO4
     - 311afc6 to 3c85934
     - the six configurations
     - whole sign-off with --record on this session's build: PASS at the four of releases 1.1.1 and 1.3.1; OPEN at mfe_channel_1333_si_eco4 (control mutants 13 of 20, a tool row, in both runs) and mfe_top_1333_si_eco4 (cell area goal, levels)
     - +39.1 / +61.3 ps (1.1.1), +36.2 / +49.7 ps (1.3.1), +26.8 / +85.1 ps (1.5.1)
     - 0
     - +1.0 / +6.0 ps, +7.4 / +5.3 ps, +8.7 / +8.8 ps
     - 0
     - 0
     - 32.31 / 151.55 mW, 35.73 / 167.91 mW, 32.75 / 151.53 mW; top 5,213.6 um2 (1.5.1)
   * - CI18
     - baf02a7
     - both, clean checkout
     - make ci: 36 steps passed in 1,642 s, beside two sign-off runs and the project checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - E12
     - 37116b5
     - releases 1.1.1, 1.3.1 and 1.5.1, clean checkout
     - make signoff: SIGNOFF PASS for the four configurations of releases 1.1.1 and 1.3.1, SIGNOFF OPEN for mfe_channel_1333_si_eco4 (control mutants 13 of 20, a tool row) and mfe_top_1333_si_eco4 (cell area goal, levels); 63 project checks pass, checks-eco4-r15 fails (hold buffer share); 8,845 s
     - +39.1 / +61.3 ps (1.1.1), +36.2 / +49.7 ps (1.3.1), +26.8 / +85.1 ps (1.5.1)
     - 0
     - +1.0 / +6.0 ps, +7.4 / +5.3 ps, +8.7 / +8.8 ps
     - 0
     - 0
     - every ECO 4 database byte for byte as EC4-3, EC4-5 and EC4-7
   * - CI19
     - 37116b5
     - both, clean checkout
     - make ci: 38 steps passed in 1,437 s, beside run E12's layouts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - EC4-8
     - 66f414e+
     - channel, release 1.5.1
     - ECO 4 from spares on release 1.5's databases with the plan stepping back over both hold buffers on rst_n_second's D (HB3xp67 and BUFx2); crosstalk: setup +9.2 ps less loss, but 10 hold rows below 0 (worst -5.1 ps, func fast, logic_reset's D)
     - +66.6 ps
     - 0
     - +1.2 ps
     - 0
     - 0
     - six spares a level
   * - EC4-9
     - 4e5baa8
     - both, release 1.5.1
     - as EC4-8 with a spare BUFx2 between rst_n and both inverters at each level; channel every crosstalk delay row at 0 or above (worst +3.4 ps), top's output gate enable -13.19 ps
     - +65.6 / +85.2 ps
     - 0
     - +8.7 / +8.7 ps
     - 0
     - 0
     - seven spares a level
   * - EC4-10
     - 71210a9
     - both, release 1.5.1
     - as EC4-9 with the buffer a pad, left out at the top, where no hold buffer is stepped over; channel byte for byte as EC4-9; top's output gate enable -13.2 ps (-13.215), its rst_n pins +44.6 ps or more less loss
     - +65.6 / +85.3 ps
     - 0
     - +8.7 / +8.7 ps
     - 0
     - 0
     - seven spares in the channel, six at the top
   * - SO5
     - 4e5baa8 to 71210a9
     - release 1.5.1
     - whole sign-off with --record of mfe_channel_1333_si_eco4 (EC4-9) and mfe_top_1333_si_eco4 (EC4-10): OPEN at the channel (control mutants 13 of 20, a tool row; 14 of 20 in one of the three channel runs on EC4-8 and EC4-9) and at the top (cell area goal, levels)
     - +65.6 / +85.3 ps
     - 0
     - +8.7 / +8.7 ps
     - 0
     - 0
     - 32.75 / 151.53 mW; top 5,213.6 um2
   * - E13
     - 62bc995
     - releases 1.1.1, 1.3.1 and 1.5.1, clean checkout
     - make signoff: SIGNOFF PASS for the four configurations of releases 1.1.1 and 1.3.1, SIGNOFF OPEN for mfe_channel_1333_si_eco4 (control mutants 13 of 20, a tool row) and mfe_top_1333_si_eco4 (cell area goal, levels); 63 project checks pass, checks-eco4-r15 fails (hold buffer share); crosstalk judge OPEN on release 1.5's listed misses only; 8,886 s
     - +39.1 / +61.3 ps (1.1.1), +36.2 / +49.7 ps (1.3.1), +65.6 / +85.3 ps (1.5.1)
     - 0
     - +1.0 / +6.0 ps, +7.4 / +5.3 ps, +8.7 / +8.7 ps
     - 0
     - 0
     - every ECO 4 database byte for byte as the development build (EC4-3, EC4-5, EC4-10)
   * - CI20
     - 62bc995
     - both, clean checkout
     - make ci: 38 steps passed in 1,339 s, beside run E13's layouts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - CI21
     - 4f86c12
     - both, clean checkout
     - make ci: 38 steps passed in 1,354 s, alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - EC4-11
     - 0779683+
     - top, release 1.5.1
     - ECO 4 routed with branches: nets that only gain loads keep their wires; the same with every other net under dont_touch; output gate enable -13.151 ps less loss, rst_n_second's D branch beside clknet_leaf_7 on M6
     - +85.2 ps
     - 0
     - +8.8 ps
     - 0
     - 0
     - 13 nets routed otherwise than in release 1.5
   * - EC4-12
     - 0779683+
     - top, release 1.5.1
     - as EC4-11 with the touched nets' layers set for the route (four ways); enable -13.194 to -13.074 ps; on M2-M3 the pin stubs of two clock nets moved
     - +84.6 to +85.2 ps
     - 0
     - +8.7 to +8.8 ps
     - 0
     - 0
     - 14 to 43 nets
   * - EC4-13
     - 0779683+
     - top, release 1.5.1
     - as EC4-11 with the touched nets, or every clock net, routed first; enable as without
     - +84.6 / +85.2 ps
     - 0
     - +8.8 ps
     - 0
     - 0
     - 21 / 43 nets
   * - EC4-14
     - 0779683+, 44726aa
     - top, release 1.5.1
     - clock keep-out set after the global update (10 um window with and without branches, 3 um with branches, M6-M7 clocks only); enable -13.473 to -12.869 ps; the committed 3 um window by make -12.959 ps with fast hold +7.5 ps
     - +85.0 ps (by make)
     - 0
     - +7.5 ps (by make)
     - 0
     - 0
     - 96 to 311 nets
   * - EC4-15
     - ccd0121
     - top, release 1.5.1
     - branches and the clock keep-out before the global update, 3 um window; 1,844 obstructions; enable -12.973 ps less loss; crosstalk judge OPEN on the listed misses
     - +85.0 ps
     - 0
     - +8.8 ps
     - 0
     - 0
     - 84 nets; channel byte for byte as EC4-9
   * - E14
     - ccd0121
     - releases 1.1.1, 1.3.1 and 1.5.1, clean checkout
     - make signoff: SIGNOFF PASS for the four configurations of releases 1.1.1 and 1.3.1 and for mfe_channel_1333_si_eco4, whose proof settled survivor 96 (14 of 20), SIGNOFF OPEN for mfe_top_1333_si_eco4 (cell area goal); 63 project checks pass, checks-eco4-r15 fails (hold buffer share); crosstalk judge OPEN on the listed misses, the output gate enable at -12.973 ps over its floor of -13.118 ps; 6,473 s
     - +39.1 / +61.3 ps (1.1.1), +36.2 / +49.7 ps (1.3.1), +65.6 / +85.0 ps (1.5.1)
     - 0
     - +1.0 / +6.0 ps, +7.4 / +5.3 ps, +8.7 / +8.8 ps
     - 0
     - 0
     - release 1.5.1's ECO 4 databases, DEF and GDS, byte for byte as the development build (EC4-9, EC4-15)
   * - CI22
     - 44726aa
     - both, clean checkout
     - make ci: 38 steps passed in 986 s, beside a first start of run E14, stopped when the keep-out moved ahead of the global update, and E14's layouts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - CI23
     - 750fa12
     - both, clean checkout
     - make ci: 38 steps passed in 1,043 s, alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

Runs L1 to L4 mend hold repair, the shift balance and the turn loops (run
records *Hold repair at its causes*, *Shift balance and flat timing* and
*Turn loops free of hold buffers*); where two figures stand, the first is the
channel's and the second the top's. F3 and F4 are the flat checks of L3 and
L4, with every register counted in shift. E1 to E3 are ``make signoff`` from a
clean checkout with an empty build folder; E1 found the top's hold buffers
at 11.6% on a freshly synthesized netlist, and L5 and E2 show the fix
(run record *Hold repair at its causes*, section *A netlist of its own*).
E2 and E3 build the same layout; E3 adds the hand-off checks, and H1 repeats
them after the fix of the hand-off constraints (run record *make signoff from
a clean checkout*). CI3 ran beside E3's last checks, so its time is a little
long.

E5 and E6 are ``make signoff`` for release 1.1: from a clean checkout it
now rebuilds release 1.0.1, applies ECO 1 and judges the ECO's
configurations and databases. Their ECO stage repeats EC1's figures exactly.
E5R failed at the top because a picture target, run on E5's build during
E5R, overwrote the ECO's databases; E6 and E6R are release 1.1 (run record
*Release 1.1 from a clean checkout*).

G2 to G5 lay the 1.333 GHz grade out again with spare cells, and G5 is release
1.3's base (run record *Spare cells in the 1.333 GHz grade*). EC2 is ECO 2 on
G5's base (run record *ECO 2 from spare cells*). E8 is ``make signoff`` for
release 1.3: release 1.1, the base and ECO 2 from a clean checkout.

LP1 to LP5 lay release 1.4 out, and PS1 to PS7 are its development sign-off
runs (run records *Release 1.4: baseline and plan* and *Release 1.4: power
and area recovery*); where two figures stand, the first is the channel's and
the second the top's. E9 is ``make signoff`` for releases 1.1, 1.3 and 1.4, and E9R its release runs.

XM1 measures the crosstalk of the three released layouts, SI1 to SI8 lay
release 1.5 out, and SO1 and SO2 are its development sign-off runs (run
record *Release 1.5: crosstalk of the recovered grade*). E10 is ``make
signoff`` for releases 1.1, 1.3 and 1.5, and E10R its release runs.
MT1 tries release 1.4's pending mutant row again. SI10 to SI23 lay release
1.5's top out again after E10, and SO3 is SI17's development sign-off run
(same record, section *Attempts at the top after run E10*); a commit marked
"+" is that commit with the attempt's settings, and for SI16 and SI20 its
options of the protection script, left uncommitted, and SI17's settings are
committed at 1fd2dd8. E11 is ``make signoff`` with SI17's top, and E11R its
release runs. EC4-1 to EC4-7 lay ECO 4 out on releases 1.3, 1.1 and 1.5,
SO4 is the development sign-off of releases 1.1.1, 1.3.1 and 1.5.1, and E12
is ``make signoff`` for them (run record *ECO 4: the stage-1 reset hold and
the room assertions in shift*); a commit marked "+" is that commit with the
attempt's plan, left uncommitted. EC4-8 to EC4-10 lay release 1.5.1 out again
within the crosstalk bars, SO5 is its development sign-off, and E13 is
``make signoff`` for the three releases (run record *Release 1.5.1: ECO 4
within the crosstalk bars*). EC4-11 to EC4-15 route ECO 4 at release 1.5.1's
top again, off the clock tree, and E14 is ``make signoff`` with EC4-15 (run
record *Release 1.5.1: ECO 4 at the top kept off the clock tree*); a commit
marked "+" is that commit with the attempt's options, left uncommitted.

F2 is the flat check on the layout of commit 5b7ed0d: every functional
target holds (setup +38.7 ps, hold +10.9 ps, worst crossing 96.0 ps), while
shift misses with a clk_scan skew of 122.1 ps and hold of -21.3 ps (slow) and
-27.9 ps (fast). It stands in the pending list.

Sign-off C2 of the channel, its verdict and the checks that carry the
figures above:

::

   PASS  slack        36 of 36 items passed, 83 s
   PASS  clocks       13 of 13 items passed, 311 s
   PASS  drc          3 of 3 items passed, 359 s
   PASS  ir           2 of 2 items passed, 386 s
   PASS  mutants      2 of 2 items passed, 389 s
   figures: bench_ops_per_step=32 bench_read_latency_steps=3 synth_cells=12645
     power_mw=32.422 setup_slack_ns=0.037963 hold_slack_ns=0.010726
   SIGNOFF PASS mfe_channel: 27 passed; not applicable: frozen, antenna,
     rebuilt, levels, goals, faults, record

Sign-off T2 of the top:

::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  levels       (the channel's run C2 on the same GDS and RTL)
   figures: bench_ops_per_step=32 bench_read_latency_steps=3 synth_cells=18876
     power_mw=154.13 setup_slack_ns=0.036376 hold_slack_ns=0.004441
   SIGNOFF PASS mfe_top: 29 passed; not applicable: frozen, antenna, rebuilt,
     faults, record

``runs/signoff.csv`` holds the figures that the recording runs wrote.

Hold repair at its causes
=========================

The routed top of run T2 carried 16,969 buffers from hold repair against
18,876 synthesized cells, and the channel of run C2 about 2,500 against
12,645. ``make hold-classes-top`` and ``make hold-classes-channel``
(``flow/common/hold_classes.tcl``) sort a stage's hold buffers and its
endpoints under the repair margin by mode, endpoint kind (scan input, data,
port) and the clock trees of launch and capture. ``scripts/hold_table.py``
turns the lists into the tables below.

Before
------

Hold buffers of the routed top of run T2, by the worst functional path
through each:

============ ============================ ========
Kind         Clocks                       Buffers
============ ============================ ========
scan         clk_fold to clk_fold         3,402
data         clk_fold to clk_half         3,228
data         clk_half to clk_fold         2,732
input        port to clk_half             2,433
data         clk_fold to clk_step         2,159
data         clk_half to clk_step         1,865
scan         clk_half to clk_half         518
data         schedule store to clk_fold   367
other        (12 classes)                 265
============ ============================ ========

Of the clk_half to clk_fold buffers, 2,701 sat in front of the write data of
the two schedule store macros. The largest stages were the functional repair
after the tree (10,760 buffers) and the repair on extracted wires (3,689
buffers for 102 endpoints whose worst slack was already +2.1 ps).

Endpoints under the 10 ps margin before any hold repair, on the same flow
with the tree rebuilt (``7_cts_tree``, fast corner):

====== ====== ====================== ========= ======== ======= ========
Mode   Kind   Clocks                 Endpoints Under 0  Worst   Median
====== ====== ====================== ========= ======== ======= ========
func   scan   clk_fold to clk_fold   1,884     117      -36.9   +7.9
func   input  port to clk_half       1,455     1,442    -32.9   -18.6
shift  input  port to clk_half       1,456     1,450    -37.3   -23.0
shift  data   clk_fold to clk_half   1,053     1,017    -18.2   -10.2
func   data   clk_fold to clk_half   920       131      -3.9    +3.4
shift  data   clk_fold to clk_step   508       507      -25.5   -16.1
func   data   clk_fold to clk_step   506       485      -14.5   -5.2
func   data   clk_half to clk_fold   499       473      -49.0   -25.9
func   data   clk_half to clk_step   452       32       -4.8    +3.1
====== ====== ====================== ========= ======== ======= ========

The channel's endpoints before repair were 563 ports in shift (median
-17.7 ps) and 529 in func (-4.7 ps), and 197 bank write-data pins
(-5.4 ps, the macros' 50 ps hold).

Causes
------

1. The margin. 1,883 scan endpoints lay under 10 ps, but only 117 under 0.
   Sign-off's hold slack on T2's routed top lay within 3.1 ps of the flow's
   own on 99% of the 10,263 endpoints under 30 ps (median 0.5 ps), so the
   10 ps margin bought nothing but buffers.
2. The repair padded ends that already met the margin: on extracted wires it
   took 102 endpoints from +2.1 to +11.1 ps with 3,689 buffers. It now pads
   only the ends that miss.
3. Small buffers. A BUFx2 gives about 15 ps at the fast corner. The delay
   cells HB1xp67 to HB4xp67 (up to 36 ps for 0.10 um2) are freed for hold
   repair alone.
4. In shift the divided trees started about 25 ps after the fold tree,
   because the clock muxes took their scan input from a fold net chosen on
   placement estimates. Each mux now takes its scan input through buffers
   matched to the divider flop's clock-to-output (run record *Shift balance*).
5. The macros' 50 ps hold (55 ps derated) against register legs of about
   30 ps. Each SRAM is now clocked 18 to 39 ps ahead of its registers.
6. Chains stitched by place before the tree hopped between leaves. After the
   tree, each chain is ordered by leaf net (31 to 113 groups a chain), so that
   most shift paths start and end on one leaf.
7. The top's divided trees were placed 25 ps after clk_fold, which every
   fold-to-divided crossing paid in hold. They are now aligned
   (specification, *Clock offsets*).

After
-----

Run L4 (commit 8397802), routed. The top's placed standard cells count taps,
fill and macros out; the hold buffers are those of the repair, plus the
fixed delay ahead of the divider flop's scan successor (36 in the top, 8 in
the channel).

============ ============ ============== ============= =============
Level        Before       After          Placed cells  Share
============ ============ ============== ============= =============
mfe_channel  about 2,500  525 + 8        14,584        3.7%
mfe_top      16,969       2,545 + 36     33,484        7.7%
============ ============ ============== ============= =============

The top's buffers by class:

====== ====================== ========
Kind   Clocks                 Buffers
====== ====================== ========
input  port to clk_half       831
data   clk_half to clk_step   760
data   clk_half to clk_fold   491
data   clk_fold to clk_step   212
data   clk_fold to clk_half   183
scan   (every pair)           43
other                         25
====== ====================== ========

The request inputs keep about one delay cell each: their budget has a
minimum of 0 ps from the mean clock arrival, and the 5% derate on the
reference and on the capture clock costs about 26 ps at the fast corner.
The 491 buffers in front of the schedule store's write data stay because the
store's address setup (41 ps before routing) bounds its clock advance at
25 ps. Of the channel's 525, 386 sit on step inputs, one each.

A netlist of its own
--------------------

The clean-checkout run E1 (commit b5f3a54) synthesized the top afresh
against the channel's current placed view (18,874 cells, against the 18,876
of the netlist behind L4), and its routed top carried 4,050 hold buffers,
11.6% of 34,804 placed cells, while both levels gave SIGNOFF PASS. The
difference lay on the response path: 989 buffers between the 4,224 result
registers, clocked through the 16 result clock gates, and the clk_half
response registers, and 384 at the response outputs. 835 of them came from
the repair on extracted wires, after detailed routing had moved the gated
branches by up to 16 ps against global routing.

One buffer now stands ahead of each result gate, so that the result
registers lag the response registers that they feed through a single mux.
The crossing from the channels' clk_half into these registers takes the lag
as skew (64.6 ps in E1's flat check at the slow corner). On E1's placement
the top then needs 2,466 hold buffers, 7.3% of 33,601 placed cells (run L5).

Clock tree of the divided clocks
================================

The first tree of the channel balanced the registers on clk_half against
clk_fold through the clock mux's scan input, which is off in functional mode.
clk_half then reached its registers about 310 ps after clk_fold, three times
the specification's crossing skew of 100 ps.

The divider flops now take their own tap at the clock port, about 60 ps in,
and the channel's fold tree waits behind two buffers until both trees arrive
together. At the top, where the fold tree is already late because the
channels' clock pins sit deep, clk_half gets three buffers and clk_step two
behind their muxes instead. Each mux's scan input hangs on the fold-tree net
that arrives with the divider output, so shift mode sees the same trees. The
SRAM clock pins come off before the tree and each gets its own buffer after
it, beside the registers of its bank.

Routed, slow corner, registers only:

=================== ================ =========
Level and clock     Insertion        Spread
=================== ================ =========
channel clk_fold    240.5-280.4 ps   39.8 ps
channel clk_half    301.6-304.7 ps   3.2 ps
top clk_fold        387.9-474.9 ps   87.0 ps
top clk_half        422.4-441.7 ps   19.3 ps
top clk_step        438.8-452.6 ps   13.8 ps
=================== ================ =========

Across both levels the channel's clk_fold registers sit 386 to 462 ps and its
clk_half registers 448 to 487 ps from the block pin, inside 600 and 700 ps.
The tightest crossing is channel clk_half to top clk_fold, at 99 ps when the
earliest and latest registers are paired.

Hold repair at a 10 ps margin added 2,504 buffers in the channel and 24,620
in the top, most of them on register paths with 0 to 40 ps of hold slack
before repair. The margin stays, because sign-off's hold on the channel came
out 0.3 ps below the flow's own figure.

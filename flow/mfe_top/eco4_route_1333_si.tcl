# Routing of ECO 4 at the top, release 1.5.1
#
# The ECO's spares and registers lie under the clk_fold tree: the buffers of
# clknet_8_6__f and clknet_7_6_0 stand among them, and clknet_leaf_7 runs over
# them on M6 and M7. Release 1.5's one listed crosstalk end, the gating check of
# a fabric port output gate, is launched through that tree, so a tenth of a
# femtofarad that the ECO's wires add to those clock nets costs it about 0.05
# ps. The ECO therefore branches the nets that only gain loads, whose wires
# stay as they were, and routes with the free tracks within 0.3 um of the
# clock wires on M4 to M7 blocked (five M6 pitches; the coupling that a plain
# route of the ECO added to clknet_leaf_7 lay three pitches off it), on their own layers and, from M5 up, on the layers
# next to them, in a window 3 um round its spares and registers.

set eco_branches 1
set eco_clock_keepout {0.3 M4 M5 3}

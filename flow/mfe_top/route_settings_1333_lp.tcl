# Settings from the clock tree on, release 1.4

source [file join [file dirname [info script]] route_settings_1333.tcl]

# Crosstalk cures
# The router buffers every net into a channel or over an SRAM whose edge is
# slower than it likes, 5,813 nets in release 1.3 and most of the top's repair
# cells, though no limit asks for it. Slew and capacitance stay repaired to
# the limits with their margins.
set noise_cures 0

# Clock balance
# Without the crosstalk cures the paths from clk_fold to the divided clocks,
# and from clk_half to clk_step, lose the delay that the cure buffers gave
# them, and hold repair pays for it. The divided trees are aimed 12 ps ahead
# of the fold tree, clk_step's chain then stopping short of clk_half's, which
# setup can afford at the top.
set clock_balance -12

# Ports
set buffer_block_outputs 1

# Hold on extracted wires
# Sign-off read hold in shift at the fast corner up to 4.9 ps worse than the
# router's extraction on scan input paths of this release's first top run,
# so ends within 8 ps are padded once more after detailed routing.
set extracted_hold_margin 8

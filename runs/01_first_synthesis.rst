First synthesis of both levels
==============================

Synthesis of each level at the slow corner with RVT, LVT and SLVT cells,
registers kept by name and polarity, and the channel as a black box at the
top (``make synth-channel``, ``make synth-top``).

The first run was made on an earlier RTL of the channel, in which the bank
rotated the write data itself, and gave 9,838 channel cells. The rotation
moved into the fold sequencer to shorten the pair 0 path, and the run on the
RTL of commit 0d222fc gives the figures below.

========== ======== ====== ========== ===== ============== ==============
Level      Cells    Flops  Inverters  SLVT  Slack estimate Ideal report
========== ======== ====== ========== ===== ============== ==============
channel    12,645   1,974  2,343      4.7%  met            -16.5 ps
top        18,876   9,872  6,186      0.1%  met            +41.5 ps
========== ======== ====== ========== ===== ============== ==============

The channel is at 60% of its 21,000-cell estimate. The top is 5% over the
expected 15,000 to 18,000 cells because the kit's flops without scan twins
are barred and the remaining ones have only an inverted output: about 5,100
inverters follow flop outputs. The specification's size table now carries
these figures as the planned size. BANKS stays 4.

The channel's worst path starts at the captured descriptors and runs through
the tick select, the bank binding and the slot select into the bank's
rotated-data register, 16 cells in the cycle from 4n+5 to 4n+6. It is within
3% of the period, so no RTL change followed.

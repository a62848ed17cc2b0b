Top sign-off: ground drop over the channels
===========================================

The first whole sign-off of the top (run T1, commit 41aee3c) passed 28 checks,
levels included, since the channel's own run C2 had passed on the same GDS
and RTL. It failed only the static drop of the ground:

::

   FAIL  ir           1 of 2 items passed, 476 s
           fail drop/VSS: 1.533 % (at most 1), 10.7 mV at u_channel_2 (267.714, 98.793)
           note: static, with ideal supplies: VDD over its 39 pin shapes on M7;
           VSS over its 40 pin shapes on M7

The top feeds each channel from its M7 straps, which ran at a pitch of
10.8 um, every second M6 strap of the channel. The worst point lies in the
middle of a channel, farthest from the straps' pins on the die edge. The M7
pitch is now 5.4 um, so every M6 strap pair of a channel meets its own M7 pair
and the vias between them double.

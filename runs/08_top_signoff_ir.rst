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

Run T1b, with the straps at 5.4 um, passed the drop (0.75% on the worse net)
and failed hold in shift: 23 endpoints at the slow corner and 367 at the
fast one, worst -11.4 ps, from the ``fab_req`` ports to their capture
registers:

::

   FAIL  slack        33 of 36 items passed, 219 s
           fail hold/shift/FF: -0.011133 ns (at least 0), fab_req_wdata[0] to
           u_fabric_port.g_request_group[0].second_lanes[32]$_DFF_P_/D

In shift the divider muxes pass the fold root, so the capture registers on
the clk_half tree clock about 50 ps after the registers that set the ports'
mean reference. Two buffers now stand in front of each request input. The
next run left one path from ``scan_in[1]`` 1.6 ps short, so the top's scan
inputs got the same buffers. Run T2 (commit 5b7ed0d) gives SIGNOFF PASS, with
setup +36.4 ps, hold +4.4 ps (shift, fast corner) and a drop of 0.75%.

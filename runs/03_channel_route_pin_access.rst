Channel routing: SRAM pins off the tracks
=========================================

The first detailed routing of the channel stopped at once with DRT-0073: none
of the 556 signal pins of the four banks had an access point.

The bank pins are M4 rectangles centred 0.060 um above the macro's origin,
and the M4 tracks run at 0.012 + 0.048 k um. With the banks flush with the
north core edge at y = 47.1 um every pin centre lay 12 nm off its track.

The banks moved down to y = 47.088 um, a multiple of the M4 pitch, 12 nm
below the core edge, and the floorplan check accepts a bank up to one M4 pitch
below the edge. The same arithmetic moved the schedule store SRAMs of the top
to core y + 0.024 um and put every channel's origin in the top on a multiple
of 0.144 um, so that the channels' M3 and M5 pins land on the top's tracks.
The next run routed with no violation.

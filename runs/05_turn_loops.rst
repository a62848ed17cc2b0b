Turn loops after routing
========================

Each bank's read-merge-write loop starts and ends at its macro's clock pin:
read data through the merge gate back to the same macro's write data. The
routed report of the channel (``make reports-channel``) times the four loops
in every mode and corner, on extracted parasitics.

The first routed channel had hold buffers between the merge gate and most of
the write-data pins, because hold repair padded the shortest point of the
register legs, which is the merged word. Bank 0's worst loop then read:

::

   239.80  540.02 v g_bank[0].u_bank.u_sram.u_macro/rd_out[60] (fakeram_256x64)
    98.60  638.63 v _14173_/Y (AO331x2_ASAP7_75t_R)
    69.16  707.79 v hold1990/Y (BUFx4_ASAP7_75t_R)
    41.45  749.24 v hold1991/Y (BUFx4_ASAP7_75t_R)
    30.17  779.41 v hold1992/Y (BUFx2_ASAP7_75t_R)
    42.64  822.05 v hold4137/Y (BUFx2_ASAP7_75t_R)
           822.59   data arrival time

The write-data nets are now held while hold is repaired, so the padding moves
onto the register legs ahead of the merge. 234 of the 256 write-data pins are
then driven by the merge gate itself. The other 22 keep one or two buffers
that the repair on extracted wires adds, and the loops through them keep the
least slack.

===================== ============= =============
Slow corner, func     Slack before  Slack after
===================== ============= =============
bank 0                235.7 ps      288.4 ps
bank 1                253.1 ps      283.5 ps
bank 2                264.9 ps      279.3 ps
bank 3                260.1 ps      289.6 ps
===================== ============= =============

The loop's logic is one and-or gate (AO331) of about 96 ps behind the 240 ps
derated read access, well inside the 494 ps budget of the specification. The
22 buffered pins are an open point of finding B3: moving their padding as well
needs the SRAM clock pins earlier in the tree than the bank registers.

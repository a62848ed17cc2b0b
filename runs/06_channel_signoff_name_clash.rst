First whole sign-off of the channel
===================================

``signoff run signoff/mfe_channel.toml`` on the first routed channel passed
18 checks, among them slack (36 of 36), clocks, electrical, routing, DRC and
LVS, and stopped with an error in nine others:

::

   ERROR rtl          0 of 1 items passed, 6 s
           error run: yosys exited with 1: .../layout/final.v:74877: ERROR: Cannot add
           cell `\g_bank_0__u_bank_u_sram_u_macro_clock' because a signal with the same
           name was already created at .../layout/final.v:13063
   FAIL  parasitics   0 of 3 items passed, 177 s
           fail SS: 4 of 18021 loaded nets have no or partial parasitics (unrouted or
           open?): g_bank_0__u_bank_u_sram_u_macro_clock, ...
   FAIL  mutants      1 of 2 items passed, 600 s
           fail control: 55 % (at least 70), 11 of 20 caught

The tree stage hung each SRAM clock pin on a buffer that had the name of the
net it drives, and the netlist reader refuses such a netlist. Every buffer the
tree stage inserts now ends in ``_buffer``.

The control mutants that survived changed only the channel's own outputs in
ways the top ignores, such as ``read_valid`` after a reset in mid-traffic. A
channel bench that plays the top and checks the channel's ports at every fold
edge now runs beside the top's bench. It found that the channel executed a
bundle offered at restart+8, which reaches the channel at the edge where its
reset ends. The bundle's valid bit now loads only at 4n+5 and is cleared in
reset. The second run, on the same layout, caught all 30 mutants of the first draw and 15 of 20 control mutants (one more was proved equivalent and replaced).

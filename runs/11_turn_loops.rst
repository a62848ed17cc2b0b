Turn loops free of hold buffers
===============================

In run C2, 22 of the channel's 256 bank write-data pins were driven through
hold buffers, which sat on the read-merge-write loop. The write-data nets were
held only from the hold repair on, but setup repair, which runs first, mends
hold as well, and it had put those buffers in.

The write-data nets are now held from the first repair of the tree stage
onwards, and each bank macro is clocked ahead of its bank registers, so that
its 50 ps hold needs little padding on the register legs. The tree builder
hangs each macro's clock buffer on a net one or two levels above the nearest
register leaf, chosen for a lead of 30 ps at the slow corner: 25.7, 22.1,
38.7 and 34.3 ps for banks 0 to 3 in run L4. The loop starts and ends at the
same macro pin, so the lead does not change its budget.

``make reports-channel`` times each loop in every mode and corner on the
extracted routed channel of run L4 (commit 8397802), and counts the
write-data pins whose driver is a buffer:

========= ============ ============ ============ ============ ================
Bank      func slow    func fast    shift slow   shift fast   Buffered pins
========= ============ ============ ============ ============ ================
0         394.4 ps     452.6 ps     9,286.1 ps   9,344.3 ps   0 of 64
1         399.4 ps     459.3 ps     9,291.1 ps   9,351.0 ps   0 of 64
2         390.9 ps     456.0 ps     9,282.6 ps   9,347.7 ps   0 of 64
3         392.0 ps     452.6 ps     9,283.8 ps   9,344.3 ps   0 of 64
========= ============ ============ ============ ============ ================

The bank register legs ahead of the merge took 9 buffers, against 1,011
when the macros were clocked with their registers (run L1, the working tree
before commit 8397802).

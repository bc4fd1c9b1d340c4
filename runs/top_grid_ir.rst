===============================================
Run record: the top's power grid and its IR drop
===============================================

1. Result
=========

The top's ir check read 6.83% on VDD and 6.86% on VSS (48 mV) against the
limit of 2.1% in its second whole run (``runs/top_second_signoff.rst``).
The grid was rebuilt on commit e8ed02f, and ``signoff run signoff/sbu.toml
--only ir`` on that layout (layout of 06:00, run 20 of the table) read the
figures below.

========================================  ============  ============  =========================
Grid                                      VDD drop      VSS drop      Worst instance
========================================  ============  ============  =========================
M8, M9 1.6 um every 25 um (run 19)        6.83%         6.86%         u_lsemem.u_ram
M8, M9 2 um every 6.25 um, memory straps  1.98%         1.88%         u_part2
the same, M7 pair over partition middles  1.71%         1.77%         u_part2
========================================  ============  ============  =========================

The third row was not taken: that layout routed with 9 markers, see
section 3. The layout of the second row is the one of the third whole
run. Its average drop is 0.36% (2.5 mV).

2. Causes and fixes
===================

The voltages that the check wrote for every instance were read. On the old
grid the median cell was already 2.3% down and the average 2.6%, so the
drop was spread over the whole die, not local to the memory that the
check named first. A bump in a uniformly loaded sheet drops
I Rs / (2 pi) (ln(R / r0) - 1/2). With 21 to 27 mA a bump (the EM
report's largest bump current was 20.7 mA), R = 40 um for 5,000 um2 a
bump, r0 of about 5 um for the footprint, and Rs = 0.401 / 0.064 = 6.3 ohm
a square for one rail's straps on M8 or M9, this is 33 to 43 mV, 5 to 6%,
which matches what the check read. The lower layers were estimated at
under 2 mV in all (M2 rails fed every 5.4 um, M5 and M6 straps 5.4 um
apart, M7 fed by M8 at every strap crossing).

M8 and M9 carry no signals, and the rules let a strap be 2 um wide. With
one 2 um strap of each rail every 6.25 um, each rail covers 32% of each
layer, and the same estimate gives under 1%. The M8-M9 cuts were spread to
0.342 um, three times the old pitch, since the crossings became 25 times as
many. bumps.py now feeds every strap of the bump's net that lies under the
footprint (two a bump), and places as many rows as the outline holds: 8
rows of 11, where 7 left 47 um of the outline's north and south edges
without a bump row.

The top's memories had a memory grid with only an M4-M5 connect: their M4
bars reached only the core's M5 straps, 5.4 um apart. They now have M5
straps 1.08 um apart, with M4-M5 and M5-M6 connects and a halo of 1.62 um
under the rows' cut of 2.16 um, as in the partition. The lse memory, which
was the worst instance, moved to 1.3%.

On the new grid the worst instances are the partitions, 1.98%, against
about 1.0% for the top's own cells beside them. The grid network that the
check solves was written out with write_pg_spice in a scratch session of
the check's own script (the write stopped with an error before the current
sources, so only the resistors were read). Each partition's supply pin
node joins 105 M6 nodes, all at the x of the partition's middle, one on
each M6 strap, so the check takes a partition's whole current, about
190 mA, in at that one column. The nearest M7 strap of each rail stood
1.8 um east of the column, and the M6 straps between carried the current.
Setting the M7 offset so that a VDD and VSS pair stands over the column in
every partition (the partitions stand 13 M7 pitches apart) read 1.71% and
1.77%.

3. Left open
============

The M7 pair over the partitions' middles was routed (commit b0b3cd0's
hook, three rip-up rounds) and left 9 router markers in the channel
between two accumulator memories at (461, 11) um, then one wire loop on
net19062 after the third round, which the hook took back. That layout was
not extracted. The offset was set back to the old one, whose layout routed
with no marker, and the aligned variant is kept for a later pass. The
third whole run of the top started at 06:01 on this layout.

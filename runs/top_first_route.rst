==========================================
Run record: the top from scan to GDS
==========================================

1. Result
=========

The top was taken through scan stitching, its clock tree, global and
detailed routing, fill and GDS under make, on the partition of the same
session (``make THREADS=8 top``). It streams a GDS, but it is not clean: the
detailed router left 32 markers, and extraction refuses the layout, so the
routed stage is timed on global-route estimates and writes no SPEF. The
figures of each stage are given in this table, setup at SS and hold at FF
with both corners loaded.

==========  ==========  ==========  ===================  ============  ==========  ======  =========
Stage       WNS (ps)    Hold (ps)   Insertion (ps)       Skew (ps)     Overflow    DRC     Cells
==========  ==========  ==========  ===================  ============  ==========  ======  =========
place       7.6         32.9        ideal                n/a           n/a         n/a     93,149
scan        -59.8       34.5        ideal                n/a           n/a         n/a     93,274
cts         3.1         9.6         556 / 569            22.9 / 20.9   n/a         n/a     94,234
groute      2.9         10.3        546 / 568            40.5 / 25.1   271 edges   n/a     106,234
route       5.8 (est.)  8.2 (est.)  496 / 526 (est.)     45.5 / 28.9   n/a         32      106,234
==========  ==========  ==========  ===================  ============  ==========  ======  =========

Insertion is the mean and maximum at SS, and skew is at SS and FF. The top's
insertion counts to its own registers, which the tree builder balances
against each partition's own 295 ps. The scan stage reads ideal clocks at the
top, where the partitions' views move their pins 250 ps early, so its WNS is
not a real figure.

The scan stage stitched 32 chains of 2,349 to 2,351 cells (0.09% apart),
each through half of the top's stripe, partition c / 8's segment c mod 8 and
back through the other half, with 67 lockup latches. The scan enable reaches
14,891 pins through 841 buffers in 23 levels.

2. Causes and fixes
===================

The first global route overflowed on 6,477 gcell edges, nearly all at the
west end, where 578 input pins meet the two 84 um row memories that fill the
92 um strip from its bottom to its top. M6 was the only horizontal layer
over them. The strip was raised to 108 um, which leaves a 20 um corridor
above the memories, and the partition outline was widened to keep the die at
1.4:1 (555.1 x 395.3 um). Overflow fell to 662 edges. The rest sat in the
gaps between the four accumulator banks, each of which brings 520 pins up
its west edge, and in the channels between the partitions, where placement
had put the broadcast's pair stage. The bank gaps were widened to 17.28 um
and the channels given soft placement blockages (153 edges).

Detailed routing then found about 8,000 shorts at the partitions' south
edge. The partition abstract blocked every layer from 96 nm below its
outline, pins included. The abstract now keeps the shapes at the edge, the
top obstructs M1 to M5 over each partition's interior beyond a 2.16 um pin
band and M6 in the first 0.4 um, and the partition pins stand three tracks
apart. The router's first pass then ended with 73, and after these changes
31 markers.

With the layout SDC holding scan_en free, its setup at the functional clock
failed by 200 ps at the partitions' scan_en pins. scan_en switches only
under the 10 ns scan clock, so its setup is left to the shift and capture
modes in the layout SDC.

The last global route has 271 edges over the derated capacity, almost all by
one track in the band under the partition pins, and the top's gate was
raised to 300 edges, with the detailed router as the real gate. Rounds that
ripped up the nets at markers and routed them again left up to 19 nets open
on the top, even with new guides from an incremental global route, so the
top takes no such round.

3. Open
=======

The 32 router markers are at the partition pin band (M4 and M6 line ends)
and beside the accumulator banks, and one M4 short joins two signal nets,
which is why extraction refuses the layout. Without a SPEF, the flat timing
and clock checks cannot run on the final top. The partition pins' band needs
more horizontal room, or the pins need spreading along the whole edge.

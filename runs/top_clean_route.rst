=============================================
Run record: the top routed clean and repaired
=============================================

1. Result
=========

Both levels were taken from RTL to GDS under make on commit 30c0f8a
(``make THREADS=8 top``, which builds the partition first). The partition
routed with no marker. The top routed with no marker for the first time and
was extracted, and a new stage repaired its scan-mode hold on the routed
database. The figures of the last stages are given in this table, setup at
SS and hold at FF with both corners loaded.

==========  ========  ==========  =========  ==========  =========  =====  ==========  =========
Level       Stage     WNS (ps)    Hold (ps)  Insertion   Overflow   DRC    Extracted   Cells
==========  ========  ==========  =========  ==========  =========  =====  ==========  =========
sbu_part    groute    11.5        10.4       327 ps      14 edges   n/a    n/a         95,019
sbu_part    route     12.9        8.5        299 ps      n/a        0      yes         95,019
sbu         groute    -2.1        10.4       595 ps      19 edges   n/a    n/a         106,632
sbu         route     25.9        5.9        545 ps      n/a        0      yes         106,632
sbu         eco       see below   see below  n/a         n/a        0      yes         106,904
==========  ========  ==========  =========  ==========  =========  =====  ==========  =========

Insertion is the mean at SS. The top's router left 16 markers after its
own repair, and one rip-up round routed those nets again with none left.
The eco stage times the shift mode: its hold went from -50.1 ps (TNS
-1,200 ps) before the repair to +10.2 ps after it, with 272 cells added.

2. Causes and fixes
===================

The first top route (run 14) left 32 markers and four shorts at the
partitions' south edge, and extraction refused it. The partition abstract
was written with grown shapes, and the partition's own wires to its pins
merged into M5 bands from the edge up to 0.47 and 1.06 um, over most of the
678 pins. The router reached some pins from M6, where it met the
partition's M6 wires near the edge. The fixes were judged one at a time at
detailed route, with these results.

============================================================  ========
Change                                                        Markers
============================================================  ========
Run 14, grown abstract, top M6 band at the partition edge     32
Top M6 obstructed over the whole partition                    70
Partition M6 kept 0.32 um from its edge, top M6 band removed  48
The same for the partition's M1 to M4                         27
Partition pins 0.192 um long instead of 0.084                 26
Joined abstract, pin wires cut back to the pins' tops         0
============================================================  ========

Blocking M6 over the partitions took the top's only horizontal layer there
and crowded the strip, so that change was taken back. The partition now
keeps M1 to M4 and M6 0.32 um clear of its south edge, so it reaches its own
pins only on their M5 tracks. Its view joins two abstracts: one with the
exact shapes within the 2.16 um pin band and the interior closed, for M1 to
M5, and the grown one for M6, which leaves the top the gaps between the
partition's M6 wires. The partition's wires that run down into its pins are
cut back to the pins' tops (``flow/trim_abstract.py``, 677 of 678 pins).
The top's core grid stopped its M6 straps at the partitions, since they
had stood over the partitions' own wiring. Global-route overflow fell from
271 edges to between 3 and 19.

A rip-up round now runs as a trial in the route hook and is taken back when
it leaves more markers or opens a net. In the trials above a round at the
top made things worse (up to 3,986 markers) and was taken back. In this
run the one round cleared all 16 markers and was kept.

Flat timing had found hold misses of up to -85.7 ps in shift and capture,
from the reset pins and the AXI inputs to the synchronizers and AXI
registers, which scan clocks later than the mean arrival that their budgets
count from. The layout SDC, at the functional clocks, cannot see these
paths, so a stage after routing repairs hold under the shift mode's own
constraints and routes the new cells (``flow/eco.tcl``).

3. Checks on this layout
========================

The own checks were run on these final netlists and the stage's parasitics
(``eco.spef`` for the top, ``route.spef`` for the partition).

=====================================  ==========================================================
Check                                  Result
=====================================  ==========================================================
Flat timing, 5 modes, SS and FF        every mode met; func SS setup +12.9 ps, FF hold +8.5 ps
Flat clock, SS / FF                    max 597.6 / 369.1 ps, skew 71.3 / 51.7 ps (limits 650, 120)
Equivalence, partition / top           EQUIVALENT, 2,495 / 3,473 compare points
SLVT share, partition / top            13.3% / 14.3% (limit 25%)
Scan chains                            32 of 2,349 to 2,351 flops, 66 lockup latches
Scan shift, both final netlists        pass
BIST on the final top netlist          50 of 50 runs
Four-state run                         13 of 13 control outputs known after reset
=====================================  ==========================================================

The clock shares were 287 ps at the top and 278 ps inside the partition at
SS, against the plan's 240 ps and 370 ps. Nothing in this record was left
unchecked except the sign-off runs, which have records of their own.

==========================================
Run record: first placement of both levels
==========================================

1. Result
=========

Both levels were floorplanned, given their power grids, swapped to scan
flops and placed with timing-driven global placement and detailed placement.
Timing is read at the slow corner with 5% derates (10% on the memories),
25 ps of setup uncertainty and ideal clocks. The target is a worst slack of
-42 ps or better.

The figures of the latest run, at LANES = 4, are given in this table.

==========  ===========  ===========  ==========  ===========  =============
Level       WNS (ps)     TNS (ps)     Hold (ps)   Instances    Die (um)
==========  ===========  ===========  ==========  ===========  =============
sbu_part    -19.0        -246.4       -6.7        87,268       125.7 x 293.8
sbu         -185.9       -5,225.0     25.4        93,648       539.6 x 386.6
==========  ===========  ===========  ==========  ===========  =============

The partition meets the target. The top misses it by paths in its own RTL,
listed below. Hold is read with ideal clocks and is repaired after the clock
tree. The top is timed against the partition's placed timing view, which
rests on the typical-only memory models, so its figures are estimates.

2. Partition
============

The partition was placed four times at LANES = 8 and once at LANES = 4 while
its RTL changed. The worst slack moved as this table shows.

=====  ===========  ===========  ==============================================
Run    WNS (ps)     TNS (ps)     Worst end
=====  ===========  ===========  ==============================================
1      -10.2        -25.9        ``u_score.g_serial[0].u_qk.u_add.y[30]``
2      -47.6        -2,624.3     ``u_dk_update.g_lane[3].u_mul.r1_product[19]``
3      -43.0        -622.6       ``u_dk_update.u_bank0.u_ram/ce_in``
4      -12.8        -36.1        ``u_score.g_level[2].g_node[1].u_dov.y[29]``
5      -19.0        -246.4       ``u_score.g_serial[3].u_qk.u_add.r1_sum[11]``
=====  ===========  ===========  ==============================================

In run 3 the worst path ran from ``u_dk_update.readout`` to the chip enable
of key-gradient bank 0, 289 um away, with 237 ps in buffers. One register
drives the enables of all four banks, which stand along the east edge. Runs 4
and 5 no longer show it. The remaining misses are single FP32 adder and
multiplier stages of 550 to 680 ps of logic.

3. Top
======

The top was placed three times at LANES = 8, with worst slacks of -280.5,
-149.7 and -475.2 ps, and once at LANES = 4. The worst ends of the LANES = 4
run, with their start points, are listed in this table.

===========  ==============================================  ==============================================  ==========
Slack (ps)   Start                                           End                                             Wire (um)
===========  ==============================================  ==============================================  ==========
-185.9       ``u_bcast.cd_rd[3]``                            ``u_part3/cd_rd``                               291
-148.6       ``u_bist_top.running``                          ``u_domem.u_ram/wd_in[1]``                      266
-116.8       ``u_dq_acc.in_data[368]``                       ``u_dq_acc.g_lane[3].u_add01.r1_sum[26]``       175
-80.0        ``u_bist_top.running``                          ``u_qmem.u_ram/wd_in[42]``                      230
-70.9        ``u_bist_top.u_engine.check_odd``               ``u_bist_top.u_engine.fail``                    47
-49.2        ``u_bist_top.u_engine.macro_select[6]``         ``u_bist_top.u_engine.check_data[69]``          194
===========  ==============================================  ==============================================  ==========

The last broadcast stage for ``u_part3`` stands 291 um from the partition's
pin, because its source lies at the west end. The BIST enable that selects
the collars of all eight top memories comes from one register and crosses
the strip. The query-gradient adders start from input registers that stand
wherever the partial bus arrives, and the top's BIST engine compares data
from memories at both ends of the strip in one cycle. Each wants a register
stage, or a copy of a register per memory or partition, in the RTL.

At LANES = 8 the worst end was an accumulator adder (-475.2 ps), and the
partial bus ran 427 um from ``u_part0`` to the accumulators at the east end
in one cycle, against the plan's 250 um of wire per cycle.

4. Floorplan
============

The partition outline comes from 63% utilization of its cells (flops counted
at their scan size, 700 um2 added for hold buffers) and memories, and its
width from the top's 1.4:1 die over a 92 um strip. At LANES = 8 (about
116,000 cells) it was 137.8 um by 328.3 um, against the plan's 120 um by
272 um. At LANES = 4 it is 125.7 um by 293.8 um. The floorplan
check passes on both levels. Its figures are given in this table.

==========  ==============================================================
Level       Floorplan check
==========  ==============================================================
sbu_part    utilization 61.3%, memories 2.4 um apart at least, 678 pins
            on the south edge, clock pin 0.012 um from the middle
sbu         ratio 1.396, channels 10.8 um, strip 90.7 um, clock pin
            2.2 um from the southwest corner, 1,033 pins on their sides
==========  ==============================================================

The memories' pins lie on their west edge in the kit's views. The key and
value memories on the partition's west edge and the top's memories at the
west end are therefore mirrored, and the memories on east edges stand as
drawn.

5. Early sign-off
=================

The early sign-off run (lock, sdc, constrained, exceptions, taps) was made on
both placed DEFs at LANES = 4, from a working configuration outside the
repository, with the partition's port budgets of 333 ps. The partition gave
SIGNOFF PARTIAL with every item passed. The top passed every item of the
functional constraints and failed only because the limits of the bist, tap,
shift and capture modes match no mode yet.

6. Not checked
==============

The power grids were built but not analysed for drop. The via pitches above
M6 follow the kit notes and were not held to the design rules. The scan flops
read their own output until the chains are stitched. The constraints of the
test modes do not exist yet, so only the functional mode was timed.

=======================================
Run record: the top's clock tree fanout
=======================================

1. Cause
========

On the layout of run 54, which run 55 signed off, the slew at the input of
873 leaf buffers of the top's clock tree read over 60 ps at SS in the flat
clock session, 85.4 ps at worst (``clkbuf_leaf_439_clk/A``), and 32 of them
read over 60 ps at TT. Sign-off limits the clock slew at register and latch
clock pins, which stayed under 45 ps at TT, and the constraints set no
clock-path limit, so no check judged these pins.

The tree builder drives the leaf buffers from the last level of the upper
tree, and it filled each of those branches up to what a BUFx12 can drive:
22 nets carried 34 to 47 leaf buffers each (``clknet_9_12__f_clk`` 46,
``clknet_10_0__f_clk`` 47). The leaf buffers themselves drive 16 sinks at
most, as ``cts_cluster_size`` asks.

2. Fix
======

``flow/cts.tcl`` sets a fanout limit (``cts_max_fanout``, 16 at the top)
while the tree is built and raises it past every net's fanout afterwards, so
that the repair of the data nets in the same session meets no new limit. A
trial that left the limit in place found 2,088 fanout violations on data nets
and inserted 2,588 buffers, which is why it is raised.

With the limit alone, four pins still read over 60 ps at SS. Each sits at the
end of a trunk wire of about 125 um between the partitions (for example
``clknet_3_0__f_clk``, from x = 193.5 um to ``clkbuf_leaf_0_clk`` at
x = 66.7 um), behind a BUFx12. Trials at the tree stage gave these results:

- A longest distance between tree cells of 60 to 120 um inserted repeaters on
  every long run and added 34 to 128 ps of mean insertion at SS.
- ``repair_clock_nets`` with 60 to 100 um buffered 6 to 11 nets, left four to
  nine pins over 60 ps and unbalanced the tree (up to 828 ps at SS).
- BUFx16f among the tree buffers left no pin over 60 ps at the routed
  layout, with less insertion than before.

``flow/settings_sbu.tcl`` therefore adds BUFx16f to ``cts_buffers``. The
memory buffers of the top, which take the strongest tree buffer, are BUFx16f
as well.

3. Trial layouts
================

Runs 56 to 58 were built in folders of their own with 8 threads. Their
placement is byte for byte that of run 54. The slews come from flat sessions of the func mode on the
routed top (the own clock check's script, with a copy that lists every pin),
top pins only. The TT sessions were run outside make.

=====  =======================  ======  ======  ======  ======  ======
Run    Layout                   >60 SS  SS max  >60 TT  TT max  FF max
=====  =======================  ======  ======  ======  ======  ======
54     signed off (run 55)      901     85.4    32      67.5    59.9
56     fanout limit             4       76.2    2       68.8    65.5
57     limit and BUFx16f        0       58.3    0       50.4    47.7
=====  =======================  ======  ======  ======  ======  ======

Every own check of ``make signoff`` passed on run 56. On run 57 the flat
timing check failed hold at FF in shift and capture by 0.9 ps, on 11 AXI
inputs into the AXI registers (``axi_wdata[3]`` to
``u_axi_regs.scratch[3]``), while the flow's scan-mode hold ECO had read
+8.0 ps on the same layout.

4. The ECO's reference register
===============================

An input's budget counts from the register whose clock arrives nearest the
mean arrival, and that register is chosen when the SDC is read.
``flow/eco.tcl`` read the shift-mode SDC before the routed parasitics, so it
chose ``u_row_in.q_hold[137]`` (early arrival 294.9 ps at FF), while the
flat check, which reads the parasitics first, chose
``u_bcast.src_shared[226]`` (286.0 ps). The arrivals of both registers and
of the AXI register were the same in the two sessions. The ECO thus
repaired the AXI inputs against a budget 9 ps later than the flat check's.

``flow/eco.tcl`` now reads ``route.spef`` before the SDC. On run 58, the
same layout as run 57 with this ECO, the stage read -61.9 ps of hold before
its repair and +5.8 ps after, and the flat check +6.0 ps in shift and
capture at FF.

5. Own checks on run 58
=======================

The own checks of ``make signoff`` passed on run 58 with 4 threads. The
layout that ``make part top`` built from commit ``d046e80`` in a clean
clone is byte for byte that of run 58 (final DEF and GDS).

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
Flat timing            five modes, SS and FF: setup 0.0 ps at SS (latch borrowing),
                       +110.5 ps at FF; hold +6.0 ps at FF in shift and capture,
                       +9.1 ps in func, bist and tap
Clock tree, flat       SS: insertion mean 529.7 ps, max 563.9 ps, skew 85.6 ps;
                       FF: max 357.1 ps, skew 57.0 ps; clock-path slew (no limit)
                       67.4 ps at SS and 48.1 ps at FF, both inside the partition
SLVT census            14.1% (sbu_part), 11.2% of 94,676 cells (sbu), 13.5% over
                       the unit
Scan chains            32 chains of 2,354 to 2,356 flops, 70 lockup latches
Scan shift             partition: 8 of 8 chains; top: 32 of 32 chains
BIST, final netlists   50 of 50 runs
Four-state run         passes
eqcheck                sbu_part and sbu EQUIVALENT
Floorplan, bumps       both pass
=====================  ==========================================================

The flat skew at SS rose from 72.9 to 85.6 ps (limit 120 ps). The top now
delivers clk to the partition clock pins 262.1 ps after the clk pin at SS
(274 ps before), and its own registers at 489.2 ps on average (516.6 ps
before), so the partitions' registers, the latest sinks, lie further from
the top's earliest.

Global routing left 24 gcell edges one track over their adjusted capacity
(1 before), all with free tracks: 13 along the top of the strip below the
partitions (y = 96 to 108 um), where the trunk runs, 8 by the scan pins on
the south edge (x = 418 to 422 um) and 3 elsewhere. Detailed routing ended
with no marker.

``make views`` on the layout of run 58 wrote 37 files. The readback in
func mode met setup at SS (+20.7 ps) and at FF (+204.2 ps) and hold at SS
(+9.0 ps), and missed hold at FF by 0.6 ps, from tms into the TAP
registers. On run 54 the same path read +12.5 ps. Its hold arc
in the timing view grew from -8.4 to +1.7 ps, and the tck pin of the model
is reached 10.2 ps after the chip's tck port instead of 7.0 ps. The flat
session reads +10.4 ps on this path (``tms`` to ``u_tap.state[0]``), so the
miss lies in what the timing view and the readback's chip clock make of
it, which was not traced further. The mean register arrivals written with
the views are clk 463.4 ps, axi_clk 691.4 ps and tck 27.0 ps at SS.

6. Sign-off
===========

Run 59 is the top's whole sign-off of the layout of run 58, from a clean
clone at commit ``d046e80`` with 8 jobs and the record written. The
partition was not run again, because its GDS and RTL are those of run 52,
which the levels check read. The run ended in
``SIGNOFF PASS sbu: 29 passed`` after 2 hours 36 minutes, with CI and
``make views`` running beside it for most of its first hour. These lines come
from its report::

    setup/func/SS     0 ns (at least 0), u_part0/scan_out[0] to scan_lockup_0_out/D
    hold/shift/FF     0.006073 ns (at least 0), axi_wdata[20] to u_axi_regs.scratch[20]$_DFFE_PP_/D
    slew/func/TT      31.025 ps (at most 60), scan_lockup_7_out/CLK; 0 of 15186 pins over
    port_skew/func/SS/clk  0.010877 ns (at most 0.04165), mean 0.4971; 0 of 1675 port registers over
    drop/VDD          1.9747 % (at most 2.1), 13.8 mV at u_part2 (347.761, 250.377)
    drop/VSS          1.878 % (at most 2.1), 13.1 mV at u_part2 (347.76, 249.993)
    opens             0 of 98344 signal nets open

The figures before and after are compared in this table.

==========================  ===============  ===============
Figure                      Run 55           Run 59
==========================  ===============  ===============
Setup, worst                0.0 ps           0.0 ps
Hold, worst (FF)            +11.2 ps         +6.1 ps
Clock slew at TT            36.9 ps          31.0 ps
Port skew, clk (SS)         15.4 ps          10.9 ps
Mean arrival, clk (SS)      529.9 ps         497.1 ps
IR drop VDD / VSS           1.975 / 1.878%   1.975 / 1.878%
Power                       625.7 mW         626.3 mW
Placed cells                93,986           94,676
Wire length                 952,172 um       962,064 um
==========================  ===============  ===============

The worst hold is now the shift mode's at FF, on the AXI inputs that the ECO
repairs to its 5 ps margin, against the same reference register as the flat
check. In func, bist and tap it is +11.0 ps at FF
(``tile_data[13]`` into the tile input queue).

7. Not checked
==============

- The partition's tree was not changed. Its memory buffers' outputs read up
  to 67.4 ps at SS (28 pins over 60 ps over the four partitions) and its
  clock pins at most 51.3 ps at TT.
- The TT slews were read outside make. The own clock check reads SS and FF.
- Runs 56 and 57 were not signed off.
- The tree, global route and route stages also read the constraints before
  their parasitics are estimated or read, so their port budgets can count
  from another register than sign-off's. Only the ECO stage was changed,
  because it alone repairs the final layout; sign-off and the flat check
  judge the result.

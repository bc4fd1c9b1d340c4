.. ============================================================================
.. design_review.rst : Ossa-SBU review findings and their coverage
.. ============================================================================

========================
Ossa-SBU Design Review
========================

1 Findings
==========

The architecture was reviewed against the requirements before design work,
from three sides: ordinary operation, limits and mode changes, and budgets.
Each finding below has a failing case that can be worked through by hand, and
its fix is part of the Specification. A finding is serious when it gives a wrong
result or misses a target, and moderate when it breaks a budget that the
floorplan or the grid must then absorb. The covering test names a run of the
top-level testbench (test=NAME, one of workload, same_key, bubbles, sparse,
stalls, axi, resets, tap, bist, fault and corners), the reference-model test
(model/test_model.py) or a layout check. Placed timing is covered by runs 5
to 8 of the Table of runs. A check marked planned has not been run yet.
Results are kept in the Table of runs, not here.

The findings R1 to R10 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 36 10 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The single-port q and do ring memories were read in each slot cycle,
       so writing a new row (8 words into each) stopped slot issue. The
       workload fell to 0.43 coordinates per cycle.
     - serious
     - A 2,048-bit row register is filled in a row's first slot and feeds its
       later slots. The ring is read 8 and written 8 cycles per row.
     - test=workload, coord_rate with rows streaming during slot issue
   * - R2
     - The throughput window allowed 128-row tiles and left out the first tile
       load. Because a switch costs at least 1,024 dK beats, a 128-row tile gives
       0.441, and two such tiles with the first load give 0.443.
     - serious
     - The workload is two tiles of 256 rows, and the window runs from the
       first input beat accepted to the last coordinate retired. The estimate
       is 0.469 at LANES = 8 and 0.242 at LANES = 4.
     - test=workload on cases workload and workload_sorted, coord_rate at
       least 90% of the peak (0.225 at LANES = 4, and 0.45 at LANES = 8 in
       make check-rate-lanes8)
   * - R3
     - With L = 6, a slot that starts 2 cycles after the previous one ends
       puts a dK read and the previous slot's write into the same single-port
       bank (bank 0 in cycle 110 of the worked case).
     - serious
     - Slots issue on a fixed grid of S cycles, with empty slots where there is
       no work.
     - test=bubbles (input bubbles of 1 to 7 cycles, checked against the model)
       and the RTL assertion that no bank is read and written in one cycle
   * - R4
     - A partition with no coordinate in a row (row 40 hits only key 70) sent
       whatever its partial file held, row 32's sum or power-up data, into dQ.
     - serious
     - cd_any tells each partition whether it has a coordinate in the row, and
       a partition without one sends +0.0.
     - test=sparse (single-coordinate rows, rows in one stripe, a causal
       pattern, empty rows)
   * - R5
     - The dK banks were cleared only by the readout, so the first tile after
       reset, BIST or an aborted tile added onto old contents (NaN from
       all-ones memories in gate simulation).
     - serious
     - A 32-bit touched vector per partition, cleared at reset and at each tile
       start, makes an untouched key read as +0.0.
     - test=bist (BIST, then a tile, and rst_n while the results stall, then
       a tile), test=resets (rst_n in mid-tile, then a tile), gate-level runs
       from random and all-ones start states (planned)
   * - R6
     - AXI4-Lite ran on an internal divided clock with no clock or phase at the
       boundary. In the wrong divider phase an input arriving at 830 ps met a
       capture at 833 ps with 25 ps of uncertainty.
     - serious
     - axi_clk is forwarded on axi_clk_out and the AXI ports are timed against
       it. The divider is reset by the synchronized core reset, which fixes
       its phase after each release.
     - Placed timing of the AXI ports in runs 6 to 8 of the Table of runs,
       sign-off timing in func, bist and tap (the top's run 25), test=axi, and
       test=resets with rst_n during an AXI transfer
   * - R7
     - The kit's models of fakeram_256x128 and fakeram_256x64 OR each write
       into the old word, so March C- fails a clean memory, and 11 of the 48
       macros could not be corrupted in simulation.
     - serious
     - The project models all four macro types, each with one fault plusarg
       (macro number, address, bit).
     - test=bist clean, and the eight runs that corrupt one macro of each type
       in a partition and at the top (same_key, bubbles, sparse, axi, resets,
       tap, fault and corners) on the RTL, each reading the whole BIST_STATUS
       word over AXI4-Lite and through the TAP, and on the final netlists the
       50 runs of make check-bist-netlist
   * - R8
     - Clock insertion was split 250 ps top and 250 ps partition. A trunk of at
       least 538 um takes about 240 ps on M7 and 300 ps on M5, and a
       70,000-instance partition with its pin on the south edge takes 320 to
       370 ps.
     - moderate
     - 240 ps for the top on an M7 trunk, 370 ps for the partition and 40 ps
       of margin, with the clock pin at the middle of each partition's south
       edge.
     - The flat clock insertion and skew check (make check-clock) on the
       routed layouts, last on that of runs 31 and 32
   * - R9
     - With VDD and VSS bumps in a checkerboard on the 50 um array, each rail
       has one bump per 5,000 um2, about twice the drop of an array with 50 um
       per rail. A 2.0% top share did not close with point sources.
     - moderate
     - Each bump is fed as its pad footprint on M9, and the shares are 2.1% for
       the top and 0.3% for a partition at workload power.
     - The ir check at both levels, in the partition's sign-off run 31 and
       the top's run 25
   * - R10
     - Counting hold buffers on the 1,914 macro input pins and delay lines of
       about 30 cycles, a partition of 116 um by 261 um starts at 67%
       utilization, not 63%.
     - moderate
     - First outline of 120 um by 272 um per partition and a die of 516 um by
       369 um, set again from the synthesized netlist (129.6 um by 285.12 um
       and 555.12 um by 395.28 um at LANES = 4).
     - The floorplan check of utilization at placement, run 5 of the Table of
       runs

2 Findings settled in the specification
=======================================

Findings C1 to C4 were settled while the Specification was written. They are
listed below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 36 10 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With ds = p * (dp - D), dK and dQ come out 1 / scale times too large
       (8 times at scale = 0.125), because s = scale * (q . k) makes the
       gradient with respect to q . k equal to scale * p * (dp - D).
     - serious
     - ds = fp32_mul(fp32_mul(p, fp32_sub(dp, D)), scale), in that rounding
       order (Specification, section 2.4).
     - model/test_model.py, which checks the reference model against an
       independent float64 attention gradient, and all testbench runs
       against the model (test=axi uses a scale of 1 / sqrt(128))
   * - C2
     - At power-up with tck stopped, a TAP with a synchronous reset keeps a
       random state and instruction. If it wakes up holding SCAN, test_mode
       bypasses the divider and the reset synchronizers in functional use.
     - serious
     - The TAP state, instruction register and test_mode are cleared
       asynchronously by trst_n. This is allowed because they are outside
       the scan chains, whose flops have no asynchronous reset.
     - test=tap, with tck stopped while trst_n is low
   * - C3
     - A core reset applied straight to the divider flop while axi_clk is high
       ends that high phase early, and a pulse shorter than one clk period
       reaches the AXI registers and axi_clk_out.
     - serious
     - The divider is reset synchronously by rst_n passed through a two-flop
       synchronizer on clk, on assertion and on release, and each axi_clk high
       phase lasts a full clk period.
     - test=resets (rst_n asserted in each clk cycle of an AXI write and of a
       read), with the bench's check that every axi_clk_out phase outside
       test mode lasts a whole clk period, which fails on a divider cleared
       straight from rst_n; sign-off timing of the axi_clk pulse width in
       the top's slack check, run 25
   * - C4
     - A row with coordinates in two tiles gives one dQ record per tile. A
       receiver that expects one record per row keeps only one of them and
       loses the other tile's contribution.
     - moderate
     - Each dQ record is one tile's contribution, tagged with the row number
       within the tile, and the receiver adds a row's records over the tiles
       in FP32 (Specification, section 2.5).
     - model/test_model.py (a row over two tiles against float64), and
       test=stalls on the random_b case, whose rows have coordinates in every
       tile

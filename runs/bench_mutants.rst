==============================================
Run record: mutant survivors and line coverage
==============================================

1. Result
=========

The bench gained one run (``corners``) and four checks, which took both
levels over their mutant bars and their line and branch coverage past 99%.
The figures come from ``signoff run ... --only mutants`` and ``--only
coverage`` at each level, each with its own output folder, and are given in
this table.

===============================  ===============  ===============
Figure                           Before           After
===============================  ===============  ===============
sbu_part mutants, all            25 of 30         29 of 30
sbu_part mutants, control        18 of 20         18 of 20
sbu mutants, all                 27 of 30         30 of 30
sbu mutants, control             17 of 20         18 of 20
sbu lines / branches             97.33 / 95.35%   99.59 / 99.60%
sbu_part lines / branches        94.51 / 93.46%   99.35 / 99.35%
===============================  ===============  ===============

The partition's figures before come from its first whole sign-off run
(runs/partition_first_signoff.rst), and the top's from a coverage run on the
ten runs of before. With the three exclusions of section 3 both levels reach
100%. The eleven runs took 32.0 s at the top and 34.3 s in the partition, and
41 s once on a machine loaded to 14, which is over the 40 s budget.

2. Tests added
==============

The ``corners`` case is one tile of 35 rows at scale 2.0, built from exact
values. It reaches a rounding carry and all-ones significands at every level,
lane and node of the dot-product trees and in x = s - lse and u = dp - D,
zero and denormal operands beside 2^120 elements in every lane, BF16
infinity, NaN, overflow and flush to zero, a score product that overflows,
both ends of the pexp range, a NaN lse, overflow of w * scale and of
ds * q, and carries in the dK, dQ partial and four-partial adders. Each corner
row has keys of its own, so infinities and NaNs stay in their own records.
The run also plants a fault in macro 0.

The bench now also checks the BIST run length on tile_ready (21,760 to
22,400 cycles; 21,767 measured), that a TAP BIST start reaches the engine
within 12 clk cycles (4 measured), scans through Pause-DR and Pause-IR, and
Capture-to-Exit1 scans that shift nothing. Each new check was seen to fail:
the corners case on partition mutants 6, 9, 26 and 30 and top mutant 4, the
run length on top mutant 9 (40,977 cycles), the start latency on top mutant
29 (28 cycles) and the Pause-DR scan on a copy of the TAP with a broken
transition.

3. Survivors and exclusions
===========================

The mutants that survive are these, each argued equivalent at the ports.

- Delay-line valid bit with its reset lost or stuck (partition 3, top 101
  and 106). The valid bits of the query and key lines only enable the clocks
  of the line's own stages, and out_valid feeds assertions only. An extra
  enable reloads a stage at the edge where the next stage takes the old word,
  so each word still leaves in its own cycle, and pq_data is held outside
  its valid windows.
- kv_store cycle not cleared on start (partition 91). The counter wraps to 0
  at the edge where active falls, and slot starts come only on the 16-cycle
  grid, so it is 0 or wrapping when a start arrives.
- Partition BIST engine done one cycle early (partition 100). The top's
  engine runs 21,760 cycles against the partition's 20,480, so the top's done
  never moves. Only a bench of the partition alone could see it.

Top mutant 104 was caught only through the corners fault, and with fault
0,187,77 it survives. Section 4 gives the cause, which is not the parity of
the failing compares, and the check added for it.

The coverage exclusions are two pexp exponent selects and the default arm of
the slot scheduler's state machine. The pexp selects cannot be reached
because every x in [86, 89) and in [-88, -87) was evaluated and none gives a
biased exponent outside 1 to 254 before the overflow and flush selects take
over. The scheduler's state is reset to a legal code and only ever assigned
one of its six codes.

4. BIST report check and BIST restarts
======================================

Every fault run now reads the whole BIST_STATUS word after its BIST run, over
AXI4-Lite and through the TAP, and both reads must equal the word that the
planted fault gives: done and fail set, the global macro number, the address
and every reserved bit 0 (0x00BB_0003 for 0,187,76). The check replaces the
one of the done, fail, macro and address fields alone. The bench also prints
how many compares the stuck bit fails. Three of the eight fault runs fail an
even number (bubbles 6, tap 6, fault 4) and five an odd one (same_key,
sparse, axi, resets and corners, 5 each).

The bist run gained three steps. A run started over AXI4-Lite is abandoned by
rst_n after 3,000 cycles, and STATUS must read 0x4 before the reset and
BIST_STATUS and STATUS 0 after it. 4,000 cycles into the clean run that
follows, a BIST_CTRL write and a TAP BIST_START are issued, and the run must
still hold tile_ready low for 21,760 to 22,400 cycles. A copy of the RTL whose
engines take a start while busy held it low for 26,036 cycles and failed that
check. Last, the results are held for 1,000 cycles in mid-tile so that the
rows in flight back up, the core is reset and a whole tile follows.

Mutant 104 inverts the value that the fail flag of u_part0's engine takes
under ``if (mismatch && !fail)``. The flag then inverts in every cycle of the
run, and a failing compare that finds it low clears it and records the macro
and address. Its value at the end depends on the cycle of the last such
compare, not on how many compares fail. Runs of the mutant by hand
(test=fault on the corners case) gave the results in this table.

==========  ========  ======================================  ========
Fault       Compares  Last failing compare                    Mutant
==========  ========  ======================================  ========
0,187,76    5         checkerboard, descending r1             caught
0,186,76,0  4         checkerboard, descending r1             caught
0,186,76    6         checkerboard, final r0, even address    caught
0,186,77,0  5         checkerboard, final r0, even address    caught
0,187,77    6         checkerboard, final r0, odd address     survives
0,187,76,0  5         checkerboard, final r0, odd address     survives
==========  ========  ======================================  ========

The descending r1 element takes two cycles per address, so a stuck bit whose
value equals its checkerboard inversion ((A + B) mod 2) catches the mutant at
any address, and the final r0 element takes one, so there the address decides.
The corners fault is of the first kind. In the sign-off mutant run the new
check killed the mutant on test=corners with these lines:

.. code-block:: text

   BENCH FAIL BIST_STATUS over AXI reads 00000001 for the fault at macro 0 address 187, expected 00bb0003
   BENCH FAIL BIST_STATUS through the TAP reads 00000001 for the fault at macro 0 address 187, expected 00bb0003

Partition 0 has only this one fault among the runs. A second fault there of
the other kind, such as 0,186,76 with six failing compares, would catch the
same mutant by the other route; it was run only by hand, as above.

The new steps were aimed at the survivors, and none of them was killed. The
figures before and after are given in this table. Before comes from an
``--only mutants`` run at each level on the bench as it was, and after from
an ``--only bench,mutants,coverage`` run at each level, each with its own
output folder. The bench times before are those of section 1. Both after
stay under the 40 s budget, with the machine loaded to about 6 by other
work.

===============================  ===============  ===============
Figure                           Before           After
===============================  ===============  ===============
sbu mutants, all                 30 of 30         30 of 30
sbu mutants, control             18 of 20         18 of 20
sbu_part mutants, all            29 of 30         29 of 30
sbu_part mutants, control        18 of 20         18 of 20
sbu lines / branches             not run          100 / 100%
sbu_part lines / branches        not run          100 / 100%
bench time, sbu / sbu_part       32.0 / 34.3 s    30.1 / 33.8 s
===============================  ===============  ===============

The survivors are the five of section 3, each kept on the list. The state
that masks each one is given below.

- Delay-line valid bit with its reset lost (partition 3, top 106) or stuck at
  1 (top 101). Reset during traffic (resets run) and reset with the results
  held (bist run) reach them. In the mutant a stage's valid bit is 1 in every
  cycle where the original one is 1, so the stage loads at least whenever the
  original does, and by induction over the stages each stage holds the
  original word in every cycle where the original valid bit is 1. The line
  feeds the multipliers of dk_update and dq_partial, which run in every
  cycle, but their results are written or sent only in the cycles given by
  the phase 2 control pipeline, a delay_reg with its own reset, and those are
  the cycles in which the original valid bit is 1.
- kv_store cycle not cleared on start (partition 91). A start comes only from
  the slot grid of slot_sched, at least 16 cycles after the one before,
  because the grid is restarted only after a tile switch. active then lasts
  exactly 16 cycles and the counter wraps to 0 at the edge where active
  falls, so at every start the counter is 0 with active low or 15 with active
  high, and its next value is 0 with or without the clear.
- Partition BIST engine done one cycle early (partition 100). The inverted
  ``!check_read`` ends busy in the cycle of the last compare, which is still
  captured in that cycle, so fail, macro and address are unchanged. Only
  bist_done moves, and the top's engine runs 21,760 cycles against the
  partition's 20,480, so the top waits for its own engine. A new partition
  start is sent only after that, so no start can meet the early done.

No proof was run for these five, and the arguments above are by hand. The
mutant table comes from single runs of the sign-off build of the mutants.

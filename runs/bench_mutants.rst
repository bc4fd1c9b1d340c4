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

Top mutant 104 is caught only because the corners fault gives an odd number
of failing compares; with fault 0,187,77 it survives. This is a weakness of
the test, not an equivalence.

The coverage exclusions are two pexp exponent selects and the default arm of
the slot scheduler's state machine. The pexp selects cannot be reached
because every x in [86, 89) and in [-88, -87) was evaluated and none gives a
biased exponent outside 1 to 254 before the overflow and flush selects take
over. The scheduler's state is reset to a legal code and only ever assigned
one of its six codes.

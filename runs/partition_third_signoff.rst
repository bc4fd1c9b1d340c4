=================================================
Run record: third whole sign-off of the partition
=================================================

1. Result
=========

The partition of commit 411d38b (built under make on commit 30c0f8a,
run 16 of the table) was put through ``signoff run signoff/sbu_part.toml
-j 4 --record``. It took 57 minutes and ended in SIGNOFF FAIL with 25 checks
passed. Its figures are in ``runs/signoff.csv``. The checks and their
verdicts are given in this table.

===========  =======  ======================================================================
Check        Verdict  Figure or first failing item
===========  =======  ======================================================================
lock         PASS     2 of 2
size         PASS     79,737 cells at synthesis, 15,079 registers
placement    PASS     63.3% of the core
structure    PASS     7 of 7
design       PASS     14 of 14
equiv        PASS     6 of 6, with scan_en = 0
rtl          PASS     7 of 7
crossings    PASS     6 of 6
grid         PASS     7 of 7
lvs          FAIL     the GDS was rewritten during the run (see below)
parasitics   PASS     3 of 3
electrical   PASS     25 of 25
slack        PASS     setup +21.1 ps (func and bist, SS), hold +8.6 ps (FF), every mode
corners      PASS     17 of 17
clocks       PASS     latency 298 ps at SS, skew 33.2 ps, clock slew 27 ps
bench        PASS     14 of 14
power        PASS     133.1 mW at the workload
ir           PASS     0.291% (2.04 mV), limit 0.3%
macros       PASS     15 of 15
routing      PASS     6 of 6, no router marker
coverage     PASS     100% of lines and branches
gatesim      PASS     22 of 22, on the synthesis and the final netlist
exceptions   PASS     3 of 3
constrained  PASS     128,607 endpoints
sdc          PASS     38 of 38
drc          FAIL     the same GDS fault, and one V0.M1.AUX.3 marker (listed)
mutants      PASS     29 of 30 (96.7%), control 90%
===========  =======  ======================================================================

Frozen, antenna, rebuilt, levels, goals, faults and record had nothing to
judge. The partition's IR drop and its rtl check, open after the second
run, now pass.

2. Causes and fixes
===================

A first run of this session, started at 23:12 on an earlier layout, was
stopped after its ir check read 1.04% of drop on VSS, 7.3 mV along the row
at y = 84.24 um from x = 90 um to the east edge. That row lies on the edge of
the halo below the key-gradient bank 3. The memory grids' halo equalled the
rows' cut, so the core's M5 straps stopped short of that rail and pdngen
placed no via on it over 38 um. pdngen warned of six such rails
(PDN-0257), four of them beside the register files. The memory grids' halo
is now 1.62 um, inside the rows' 2.16 um cut, and pdngen warns of none. The
register files also got M5 straps at 0.72 um instead of 1.08 um, because the
sign-off feeds each of their M4 bars at its middle and had read 0.328% there.

The rtl check had found six weight-multiplier registers different. They
read bit 30 of a delay whose stages the comparison could not pair by name,
because it reads an unpacked array of stages in reverse order. The delay is
now one register per generate block, with the same flops and logic.

The lvs and drc items gds/wires and gds/cells failed because the run was
started while make was still streaming the partition's GDS for the top
(written at 23:57, four minutes after the start). They compared the new
database with the GDS of the layout before. The lvs check was run again on
the finished GDS with ``signoff run signoff/sbu_part.toml --only lvs``, and
passed 7 of 7 in 129 s. The drc check was run again the same way, with
``--only drc``. Its gds items then passed, and only the listed marker below
was left (SIGNOFF PARTIAL, drc OPEN).

3. Left open
============

The V0.M1.AUX.3 marker at (58.40, 233.95) stays open in ``signoff/pending``.
The router lays an M1 wire across the horizontal arm of a cell's pin over
its V0 cut. The deck ran on 76 of the die's 377 windows, so more may exist.

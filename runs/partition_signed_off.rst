================================================
Run record: fourth whole sign-off of the partition
================================================

1. Result
=========

The partition of commit 7f91ffc (run 22 of the table) was put through
``signoff run signoff/sbu_part.toml -j 6 --record``. It took 47 minutes and
ended in **SIGNOFF PASS**, with 27 checks passed and frozen, antenna,
rebuilt, levels, goals, faults and record not applicable. Its figures are
in ``runs/signoff.csv``. The checks and their verdicts are given in this
table.

===========  =======  ======================================================================
Check        Verdict  Figure or first item
===========  =======  ======================================================================
lock         PASS     2 of 2
size         PASS     79,737 cells at synthesis, 15,079 registers
placement    PASS     63.3% of the core, 90,562 placed cells
structure    PASS     7 of 7
design       PASS     14 of 14
equiv        PASS     6 of 6, with scan_en = 0
rtl          PASS     7 of 7; 762 of 47,486 compare points rest on 20,000 random cycles
crossings    PASS     6 of 6
bench        PASS     14 of 14, coord_rate 0.2417
coverage     PASS     100% lines and branches
mutants      PASS     29 of 30 (96.7%), control 18 of 20 (90%)
gatesim      PASS     22 of 22
grid         PASS     7 of 7
lvs          PASS     7 of 7
drc          PASS     no marker on 76 of the 377 windows
routing      PASS     6 of 6
macros       PASS     15 of 15
power        PASS     133.2 mW at the workload
ir           PASS     0.292% (limit 0.3%)
parasitics   PASS     3 of 3
electrical   PASS     25 of 25
corners      PASS     17 of 17
slack        PASS     72 of 72; setup +21.3 ps (SS), hold +7.2 ps (FF), every mode
clocks       PASS     20 of 20; latency 300.9 ps, skew 38.3 ps, port skew 14.1 ps
sdc          PASS     38 of 38
constrained  PASS     33 of 33, 128,607 timed endpoints, none excepted
exceptions   PASS     3 of 3
===========  =======  ======================================================================

2. What changed since the third run
===================================

The third run (runs/partition_third_signoff.rst) left one V0.M1.AUX.3 marker
of the deck at (58.40, 233.95). The database showed its cause: the net
``_010344_`` ran from one M2 track to the next through an M1 jog at
x = 58.401 um, across the horizontal arm of pin A1 of an AO21x1. The jog's
M1 was 18 nm wide and 36 nm long, so the arm's M1 grew to 36 nm over the
cell's V0, which must be exactly as wide as its M1. The technology LEF does
not carry that rule, so the router's own check read nothing.

The routed partition held 35,226 such M1 wire segments. The detailed
router now starts at M2, as the global router always did, and reaches the
M1 pins through V1 alone. The partition then routed with no M1 wire, no
router marker, setup +15.3 ps and hold +8.0 ps after extraction (run 22;
route stage), and in about a minute of the layout tool's time. The clock's
skew at the slow corner rose from 36.0 to 41.4 ps by the flow's report
(38.3 ps in sign-off, against a 50 ps share).

The view for the top changed too (section 3), but that does not touch the
partition's database, netlist or GDS.

3. The view
===========

The top's routing check had failed on 5,416 M5 line-end keep-outs at the
partition pins: the top's wire, joined to the pin, ended at the pin's top
edge against the view's obstruction for the partition's own wire above the
pin. The view was changed three times, each judged at the top:

- Pin stubs taken from the abstract (7f91ffc): each pin took the abstract's
  rectangle of its own width above it. The top's routing check read 16
  keep-outs, at two pins of each partition whose rectangle ended where the
  abstract merges the pin's wire with its neighbours.
- The keep-out box around each pin's end cleared of the abstract's closure
  (703d4fe): the top's routing check passed, but the top's lvs then found
  36 shorts between pairs of partition pins. The abstract merges wires that
  follow one another on a track, so bc_data[127]'s stub ran on to 2.16 um,
  over bc_data[211]'s wire from 1.012 um.
- Pin stubs from the routed DEF (85d3c55): each pin runs on only along its
  own net's metal, wires and via enclosures read from the partition's DEF,
  up to the 2.16 um band; obstructions beside the pin and within the M5
  line-end keep-out around its end are cleared, except where the DEF has
  another net's metal. 677 of 678 pins run on (test_mode has no wire inside the
  partition), and M1 to M4 are closed over the band.

None of this touches the partition's database, netlist or GDS.

4. Not covered
==============

- The deck ran on 76 of the 377 windows that the run's seed drew. The other
  windows were not checked in this run.
- The rtl check's note: 762 compare points of the dK adders and multipliers
  rest on 20,000 random cycles, not on a proof. eqcheck proves the final
  netlist equivalent to the RTL (``make eqcheck``).
- One partition mutant survives (runs/bench_mutants.rst).

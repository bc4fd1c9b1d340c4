==============================================================
Run record: make signoff from a clean clone, and release runs
==============================================================

1. The run
==========

A fresh clone of commit ``3edec5a`` was made beside the project, with an
empty ``build/`` folder (a link to a new folder of the work disk), and
``make signoff`` was started in it with the defaults of the target: layout of
both levels with 8 threads, ``signoff run signoff/sbu_part.toml -j 6
--record``, then ``signoff run signoff/sbu.toml -j 4 --record``, each with its
own ``--out``, then the own checks with 4 threads. The table of runs lists
the sign-off runs as runs 35 and 37.

The layout step rebuilt both levels from RTL to GDS, the top's ECO stage
included, in 523 seconds. Both GDS files came out byte for byte equal to
the ones of runs 31 and 32 (commit ``e4969e8``):

==========  ==========================  =====================================
Level       GDS sha256 (first 16)       Same as
==========  ==========================  =====================================
sbu_part    ``7438593b767fe771``        run 31, the partition's last sign-off
sbu         ``b567df543424ed81``        run 32, the top's last route
==========  ==========================  =====================================

The top's whole run on the same layout, started in the previous session
as ``signoff run signoff/sbu.toml -j 4 --record`` (run 33), had passed 15
checks (lock, size, structure, design, equiv, coverage, bench, placement,
gatesim, rtl, lvs, grid, crossings and mutants among them) when the end of
the session stopped it. It has no verdict and wrote no figure.

A first attempt at commit ``7006eb4`` (run 34) asked both sign-off runs for
the release bars as well (``SIGNOFF_RELEASE=--release``). The command refused
at once, at both levels::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it
    in a run of your own

A release run compares its figures with ``runs/signoff.csv`` and may not
write them. ``make signoff`` now leaves out ``--record`` when
``SIGNOFF_RELEASE`` is given (commit ``3edec5a``), and the attempt's layout
and own checks were stopped and its build folder emptied before the run
above.

2. Partition sign-off (run 35)
==============================

``signoff run signoff/sbu_part.toml -j 6 --record`` took 54 minutes and ended
in **SIGNOFF PASS sbu_part: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record**. It wrote no change to
``runs/signoff.csv``: every recorded figure of the partition came out equal
to that of run 31. The checks and their figures are given in this table.

===========  =======  ======================================================================
Check        Verdict  Figure or first item
===========  =======  ======================================================================
lock         PASS     2 of 2
size         PASS     79,737 cells at synthesis, 15,079 registers
placement    PASS     63.5% of the core, 91,864 placed cells
structure    PASS     7 of 7
design       PASS     14 of 14
equiv        PASS     6 of 6, with scan_en = 0
rtl          PASS     7 of 7, with scan_en = 0
crossings    PASS     6 of 6
bench        PASS     14 of 14, coord_rate 0.2417
coverage     PASS     100% lines and branches
mutants      PASS     29 of 30 (96.7%), control 18 of 20 (90%)
gatesim      PASS     22 of 22
grid         PASS     7 of 7
lvs          PASS     7 of 7, memories as LEF black boxes
drc          PASS     no marker on 76 of the 377 windows
routing      PASS     6 of 6, 0 of 96,207 signal nets open
macros       PASS     15 of 15
power        PASS     132.7 mW at the workload (TT)
ir           PASS     0.254% VDD, 0.254% VSS (limit 0.3%)
parasitics   PASS     3 of 3
electrical   PASS     25 of 25
corners      PASS     17 of 17
slack        PASS     72 of 72; setup +15.0 ps (func, SS), hold +8.7 ps (FF)
clocks       PASS     20 of 20; latency 291.1 ps, skew 30.9 ps, port skew 9.8 ps (SS)
sdc          PASS     38 of 38
constrained  PASS     33 of 33, 128,607 timed endpoints, none excepted
exceptions   PASS     3 of 3
goals        PASS     die_area_um2 36,952 (at most 36,952)
===========  =======  ======================================================================

3. Partition release run (run 36)
=================================

On the same build, ``signoff run signoff/sbu_part.toml -j 4 --release --out
build/signoff/sbu_part_release`` ran beside run 35 and ended in **SIGNOFF
PASS sbu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults**. It passed the same 28 checks with the same 104 figures (only the
simulation time differs), and the
record check compared its 14 main figures with ``runs/signoff.csv`` (16 of 16
items). Its report says ``release: true``.

4. Top sign-off (run 37)
========================

``signoff run signoff/sbu.toml -j 4 --record`` took 195 minutes and ended in
**SIGNOFF PASS sbu: 29 passed; not applicable: frozen, antenna, rebuilt,
faults, record**. This is the top's first SIGNOFF PASS. Its levels check
read the partition's report of run 36, the newest of the partition's two
reports on the same GDS, both PASS. The run wrote the top's changed figures
to ``runs/signoff.csv`` (setup 0.046091 ns, hold 0.01059 ns, power
625.655 mW, cell area 12,624.8 um2, wire length 948,153 um; the figures of
run 25 stood there before). The checks and their figures are given in this
table.

===========  =======  ======================================================================
Check        Verdict  Figure or first item
===========  =======  ======================================================================
lock         PASS     2 of 2
size         PASS     71,541 cells at synthesis, 14,942 registers
placement    PASS     79.3% of the core, 92,232 placed cells
structure    PASS     7 of 7
design       PASS     14 of 14
equiv        PASS     6 of 6, with scan_en = 0
rtl          PASS     7 of 7; 22 of 48,299 compare points rest on 20,000 random cycles
crossings    PASS     15 of 15
bench        PASS     15 of 15, coord_rate 0.2417
coverage     PASS     100% lines and branches
mutants      PASS     30 of 30 (100%), control 18 of 20 (90%); survivors 101 and 106
gatesim      PASS     22 of 22
grid         PASS     7 of 7
lvs          PASS     7 of 7, memories as LEF black boxes, partitions traced to their pins
drc          PASS     no marker on 448 of the 2,240 windows
routing      PASS     6 of 6, 0 of 95,904 signal nets open, no line-end keep-out
macros       PASS     23 of 23
power        PASS     625.7 mW at the workload (TT)
ir           PASS     1.975% VDD, 1.879% VSS (limit 2.1%), worst at u_part2
parasitics   PASS     3 of 3
electrical   PASS     31 of 31
corners      PASS     20 of 20
slack        PASS     111 of 111; setup +46.1 ps (SS), hold +10.6 ps (FF), every mode
clocks       PASS     49 of 49; latency 729.3 ps (axi_clk), skew 51.8 ps, port skew 14.4 ps
sdc          PASS     48 of 48
constrained  PASS     40 of 40, 166,388 timed endpoints
exceptions   PASS     3 of 3
levels       PASS     sbu_part's report says PASS
goals        PASS     bench_coord_rate 0.2417 (at least 0.225); die_area_um2 219,428 (at most 219,428)
===========  =======  ======================================================================

The clocks check's latency of 729.3 ps is the mean arrival at SS of the
106 axi_clk port registers, as in runs/top_clock_latency.rst (773.5 ps and
109 registers on the layout of run 25). The core clock's mean arrival at its
1,672 port registers is 518.7 ps at SS, 387.6 ps at TT and 312.5 ps at FF,
with a port skew of 11.6, 11.9 and 14.3 ps (limit 41.65 ps).

5. Own checks and the target's summary
======================================

After the two sign-off runs, ``make signoff`` ran the project's own checks
on the same build with 4 threads. All passed, and the target ended with
``make signoff: PASS, 15 of 15 steps passed``. Its summary
(``build/signoff/summary.txt``) read::

    Step                   Result   Exit  Minutes  Detail
    layout                 PASS        0      8.7  picture: sbu
    signoff-sbu_part       PASS        0     54.4  SIGNOFF PASS sbu_part: 28 passed; ...
    signoff-sbu            PASS        0    195.3  SIGNOFF PASS sbu: 29 passed; ...
    check-flat-timing      PASS        0      5.1  flat timing: PASS
    check-clock            PASS        0      0.9  clock tree: PASS
    check-vt               PASS        0      0.0  vt_census.py: every level within the SLVT limit
    check-utilization      PASS        0      0.1  PASS utilization sbu: 33.5%, at most 70%
    check-scan-lengths     PASS        0      0.0  scan_lengths.py: sbu passes
    check-scan-shift-part  PASS        0      0.1  SCAN SHIFT PASS
    check-scan-shift-top   PASS        0      0.2  SCAN SHIFT PASS
    check-bist-netlist     PASS        0      8.3  BIST NETLIST PASS: 50 of 50 runs pass
    check-xprop            PASS        0      0.1  XPROP PASS
    check-equivalence      PASS        0      1.1  eqcheck-top: PASS, equivalent as expected
    check-floorplan        PASS        0      0.1  check_floorplan.py: sbu passes
    check-bumps            PASS        0      0.0  bumps.py: signoff/sbu_bumps.toml is current

Their figures, read from the logs of that run, are given in this table.

=====================  ==========================================================================
Check                  Result
=====================  ==========================================================================
Flat timing            both levels flat, five modes, SS and FF: setup +8.6 ps (func, bist, tap at
                       SS), hold +9.1 ps (FF); no failing endpoint in any of the 20 reports
Clock tree, flat       SS: insertion mean 535.4 ps, max 573.2 ps, skew 71.0 ps; FF: max 357.3 ps,
                       skew 58.6 ps (limits 650 ps and 120 ps)
SLVT census            14.1% of 91,864 cells (sbu_part), 13.9% of 92,232 (sbu), 14.1% of 459,688
                       over the unit (limit 25%)
Utilization            partition 61.6% of the core (61 to 70%); top 33.5% of the core free of
                       blocks (at most 70%)
Scan chain lengths     32 chains of 2,349 to 2,351 flops, spread 0.09% (at most 2%), a lockup
                       latch at every boundary crossing
Scan shift             partition: 8 of 8 chains; top: 32 of 32 chains, a pattern through each
BIST, final netlists   50 of 50 runs
Four-state run         XPROP PASS
eqcheck                sbu_part EQUIVALENT (2,495 compare points), sbu EQUIVALENT (3,473)
Floorplan check        both levels pass
Bump check             signoff/sbu_bumps.toml is current
=====================  ==========================================================================

6. Views of the release build
=============================

``make views`` ran on the same build at commit ``3edec5a``, beside run 35,
with 4 threads. The manifest lists 37 files of the two levels, the
partition GDS with sha256 ``7438593b...``. The readback of the top as a chip
reads it found the 1,033 signal pins equal in the netlist, the LEF and the
three Liberty views, and met the functional SDC at SS with a worst setup
slack of +26.9 ps and a worst hold slack of +17.0 ps (tms against tck).
The mean clock arrivals written with the views are 484.9 ps (clk),
700.2 ps (axi_clk) and 28.4 ps (tck) at SS.

7. Top release run (run 38)
===========================

On the same build, after run 37 had written the top's figures to the record
(commit ``e407992``, pulled into the clone, which changed no input of the
build), ``signoff run signoff/sbu.toml -j 8 --release --out
build/signoff/sbu_release`` took 198 minutes and ended in::

    SIGNOFF PASS sbu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its record check compared the top's main figures with ``runs/signoff.csv``
and passed. Its report says ``release: true``.

8. Not checked
==============

- The drc deck ran on the windows that each run drew: 76 of 377 in the
  partition, 448 of 2,240 at the top.
- The views' readback timed the func mode at SS only.

============================================
Run record: fourth whole sign-off of the top
============================================

1. Result
=========

The top of commit 85d3c55 (layout of run 24, built from the partition of
run 22) was put through ``signoff run signoff/sbu.toml -j 4 --record``,
started at 12:44. The verdicts are given in this table.

===========  =======  ======================================================================
Check        Verdict  Figure or first failing item
===========  =======  ======================================================================
lock         PASS     2 of 2
size         PASS     2 of 2, 71,541 cells at synthesis
structure    PASS     7 of 7
design       PASS     14 of 14
equiv        PASS     6 of 6, with scan_en = 0
coverage     PASS     6 of 6
bench        PASS     15 of 15
placement    PASS     4 of 4, 79.4% of the core, 93,524 placed cells
gatesim      PASS     22 of 22
rtl          PASS     7 of 7; 21 of 48,299 compare points rest on random cycles
mutants      PASS     2 of 2; two delay-line valid-bit survivors, as listed
power        PASS     3 of 3, 628.0 mW with each partition's 133.2 mW
crossings    PASS     15 of 15
lvs          PASS     7 of 7
grid         PASS     7 of 7
ir           PASS     2 of 2, 1.982% VDD and 1.885% VSS at u_part2 (limit 2.1%)
parasitics   PASS     3 of 3
electrical   PASS     31 of 31
slack        PASS     111 of 111; setup +21.6 ps (SS), hold +10.1 ps (FF), every mode
corners      PASS     20 of 20
macros       PASS     23 of 23
drc          PASS     no marker on 448 of the 2,240 windows
exceptions   PASS     3 of 3
clocks       PASS     49 of 49; latency 773.5 ps, skew 52.7 ps
constrained  PASS     40 of 40, 166,390 timed endpoints
sdc          PASS     48 of 48
routing      FAIL     5 of 6: 68 Lef58EolKeepOut on M5 at 23 partition pin ends
levels       PASS     1 of 1: the partition's run 23 passed on the same GDS and RTL
goals        OPEN     bench_coord_rate 0.2417 against 0.45, as listed
record       N/A      15 figures written to ``runs/signoff.csv``
===========  =======  ======================================================================

The run took 176 minutes and ended at 15:40 in SIGNOFF FAIL: 27 checks
passed, routing failed, goals open. Every check that the third run failed
for drc, levels and lvs now passes. The routing check's 68 markers lie at
the ends of 23 partition pins (64 at 1.251 um and 4 at 1.068 um above a
partition's south edge, two at most pins, at both corners of the pin's
end). The view clears the keep-out box around each pin's end, 25 nm beside
the pin and 48 nm ahead of it, and puts back other nets' metal that the
partition's DEF has in that box. Two pins were read in the view: at
bc_data[250] (end at 1.235 um) the metal put back is another net's two-cut
via pad on the next track, whose M5 reaches over the pin's track from 32 nm
beyond the pin's end; at bc_data[211] (end at 1.068 um) it is 1 nm slivers
of the next track's wire beside the pin. The view of 703d4fe, which cleared
the same box without putting metal back, passed the routing rules
(``--only routing``) but failed lvs for its stubs. The router's own check
reads no marker. Why the partition's own routing check passes the same
metal around the same wire ends was not examined. The fix is for the view, and the top needs
another whole run after it.

The partition's figures enter through its own run 23
(``runs/partition_signed_off.rst``): the power check counts each partition
with the 133.2 mW of that run, and the ir check injects that current at
each partition.

2. What changed since the third run
===================================

The third run (``runs/top_third_signoff.rst``) failed drc, routing and
levels.

- drc: four V0.M1.AUX.3 markers came from the router's M1 jogs across the
  arms of cells' M1 pins, as in the partition; the router now lays signal
  wires from M2 up at both levels and reaches M1 pins through V1 alone. The
  one M3.S.6 marker (corner-to-corner spacing, not in the technology LEF)
  lay in the top's wiring 1.2 um inside u_part3, in a gap between the
  partition's own shapes in its edge band; the partition's view now closes
  M1 to M4 over the whole 2.16 um band, so the top no longer routes there.
- routing: 5,416 M5 line-end keep-outs at the partition pins, where the
  top's wire joined to a pin ended against the view's obstruction for the
  partition's own wire above it. The view now carries that wire as part of
  the pin, read from the partition's routed DEF, and clears the keep-out
  around each pin's end (``runs/partition_signed_off.rst``, section 3).
- levels: the partition's run 23 passed on the GDS that the top merges
  (sha256 99ed2de2...).

A first start of this run, on commit 683f22f with pin stubs taken from the
abstract, failed lvs with 36 shorts between pairs of partition pins,
because those stubs ran on over the next net's wire on the same track. It
was stopped after lvs, and the view was rebuilt from the DEF (commit
85d3c55). A ``--only routing`` run on the layout of 703d4fe had passed the
routing rules before that.

3. Own checks on the same layout
================================

- Flat timing over both levels, all five modes at SS and FF, on the flow's
  SPEFs: func setup +15.3 ps at SS, hold +8.0 ps at FF; shift and capture
  hold +8.0 ps at FF (``make check-flat-timing``).
- Flat clock: 599.6 ps largest insertion and 81.9 ps skew at SS, 369.6 ps
  and 56.4 ps at FF, against 650 ps and 120 ps (``make check-clock``).
- eqcheck: partition and top final netlists EQUIVALENT with scan_en at 0.
- census: SLVT 13.3% (partition) and 13.7% (top); 32 chains of 2,349 to
  2,351 cells.
- check-gatesim: scan shift on both final netlists, BIST on the final
  netlist 50 of 50 runs, four-state run 13 of 13 outputs known.
- check-floorplan and signoff ``--early`` on both final DEFs pass.

4. Experiment after the run
===========================

In a scratch clone (not landed), the view was built again without putting
other nets' metal back into the cleared boxes, the top was rebuilt (the same
route figures, +18.0 ps setup, +10.8 ps hold) and put through
``signoff run --only routing``. 64 of the 68 keep-outs were gone; the four
that remain lie at bc_data[211]'s end in each partition (1.068 um above the
south edge, 13 nm east of the pin), where the nearest obstruction left in
the view starts 25 nm east of the pin. That view leaves out real metal of
other nets (a neighbour's via pad 32 nm beyond a pin's end), so it is not
the fix as it stands; lvs and drc were not run on it.

5. Not covered
==============

- drc ran on 448 of the 2,240 windows of the seed's draw; the other windows
  were not checked in this run.
- The macros have typical-only views, so paths through them are estimates,
  as the slack check notes.
- The rtl check rests 21 of 48,299 compare points on 20,000 random cycles;
  eqcheck proves the final netlist.
- Two top mutants survive (delay-line valid bits), as listed in
  ``runs/bench_mutants.rst``.

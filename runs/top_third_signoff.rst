===========================================
Run record: third whole sign-off of the top
===========================================

1. Result
=========

The top of commit 67d12d8 (layout of run 20, ``runs/top_grid_ir.rst``)
was put through ``signoff run signoff/sbu.toml -j 4 --record``, started at
06:33, alone on the machine. The verdicts are given in this table.

===========  =======  ======================================================================
Check        Verdict  Figure or first failing item
===========  =======  ======================================================================
lock         PASS     2 of 2
size         PASS     2 of 2
structure    PASS     7 of 7, 66 lockup latches and 54 unread inputs listed
design       PASS     14 of 14
bench        PASS     15 of 15
placement    PASS     4 of 4
equiv        PASS     6 of 6, with scan_en = 0
coverage     PASS     6 of 6
rtl          PASS     7 of 7; 20 of 48,299 compare points rest on random runs
gatesim      PASS     22 of 22, on the synthesis and the final netlist
mutants      PASS     2 of 2; two delay-line valid-bit survivors, as listed
lvs          PASS     7 of 7, metal and vias traced to the cells' and partitions' pins
power        PASS     3 of 3
grid         PASS     7 of 7
parasitics   PASS     3 of 3
electrical   PASS     31 of 31
slack        PASS     111 of 111; func setup +181.3 ps at SS, hold +18.0 ps at FF
corners      PASS     20 of 20
drc          FAIL     3 of 5: 1 M3.S.6 and 4 V0.M1.AUX.3 markers, on 448 of 2,240 windows
crossings    PASS     15 of 15, with the entry that names rst_n alone
ir           PASS     2 of 2, 1.26% VDD and 1.49% VSS, with the partitions at 0 W (section 2)
exceptions   PASS     3 of 3
clocks       PASS     49 of 49
constrained  PASS     40 of 40
sdc          PASS     48 of 48
macros       PASS     23 of 23
routing      FAIL     5 of 6: 5,416 Lef58EolKeepOut on M5 at the partitions' pins
levels       FAIL     0 of 1: no partition run has judged the partition's current GDS
goals        OPEN     bench_coord_rate 0.2417 against 0.45, as listed
record       N/A      15 figures written to ``runs/signoff.csv``
===========  =======  ======================================================================

The run ended at 09:25 in SIGNOFF FAIL, 25 checks passed, failed routing,
drc and levels, open goals. Over every mode and corner its worst setup
slack is +34.3 ps and its worst hold slack +10.8 ps (``runs/signoff.csv``,
the hold at a scan input of the accumulator's west stage).

The slack figures are the first lines of the sign-off's own setup report
at SS and hold report at FF of the func mode; the partitions are timed
there by their Liberty views. Flat timing over both levels, on the same
layout and the flow's SPEFs, is in section 4.

2. Causes and fixes
===================

A first start of this run, at 06:01, failed lvs on gds/cells: "sbu_part is
not drawn as in its library". The top's new memory grid defines a via
VIA56_2_2_66_58 with an M6 pad 0.164 um tall, and the partition's GDS holds
a via of that name with a 0.146 um pad; the merge read both into one cell,
so the partition was drawn with the larger pad. The run was stopped, and
the merge now renames such DEF vias (commit 67d12d8). The partition's GDS
is unchanged by that commit (klayout LayoutDiff against the stream of run
18). On the second start lvs passed.

The crossings entry for asynchronous clears names rst_n alone since commit
a9eeac7, and the check passes.

The partition's sign-off report names the hash of the GDS it judged, and
the merge fix streamed the partition's GDS again: the same shapes, a new
stream with a new date. The levels check therefore fails, and the power
and ir checks took the partitions at 0 W (the ir script's power list gives
u_part0 0.0 W here, 0.133 W in the ``--only ir`` runs before the fix). The
ir figures of this run, 1.26% and 1.49% at 95.3 mW in all, are therefore
not the workload's; the same top layout (the signoff's exported DEF has the
same hash) read 1.98% and 1.88% with the partitions' 133 mW each in
``runs/top_grid_ir.rst``. The GDS merge now writes no dates, so a rebuilt
stream keeps its hash; a whole partition run on the current stream is due.

The routing check found 5,416 line-end keep-out faults on M5, 1,354 at
each partition, two at each of its 677 signal pins, all at the pins' top
edge (y = 108.192 um). The top's M5 wire covers the whole 0.192 um pin, so
its line end lies on the pin's top edge, and the keep-out area beyond it
falls on the view's obstruction for the partition's own wire above the
pin, which the view gives no net. The router's own check reads none. Two
ways are open: the view could carry the partition's wire stub as part of
the pin, or the top could end its wires inside the pin.

The drc markers are in the top's own wiring. The M3.S.6 marker (corner to
corner under 20 nm) lies at (424.83, 109.18), 1.2 um above u_part3's south
edge in the band where the top reaches the partition's pins; the rule is not
in the LEF, and the router's own check reads none. The four V0.M1.AUX.3
markers are at (78.02, 54.95), (463.73, 21.73), (395.90, 98.42) and one more;
at the first of them the routed DEF has router M1 segments on the cell's
pin at the cut, the pattern listed for the partition. The deck ran on 448
of the 2,240 windows, so more of both may exist. Both are listed in
``signoff/pending``; no fix was made in this session.

3. Left open
============

The drc markers, the routing check's line-end faults at the partition
pins, a whole partition run on its current stream (levels, and the
partitions' power in the top's ir), and the throughput goal, each listed
in ``signoff/pending`` with its figure.

4. Own checks on the same layout
================================

Run in the main build after the layout of run 20, by make:

- Flat timing over both levels (``make check-flat-timing``): every mode
  at SS and FF passes; func setup +12.9 ps at SS and hold +8.5 ps at FF,
  both inside the partitions; shift and capture setup +4,231 ps.
- Flat clock (``make check-clock``): insertion 552.6 ps mean and 590.0 ps
  max, skew 71.7 ps at SS; 333.0 / 365.4 ps and 51.6 ps at FF. Top share
  279.5 ps to the partition pins (plan 240), partition 278.5 ps mean
  (plan 370).
- Vt census and scan lengths (``make census``): SLVT 13.3% of the
  partition's cells and 11.7% of the top's; 32 chains of 2,349 to 2,351
  cells, no boundary crossing without a lockup latch.
- eqcheck: both final netlists EQUIVALENT with scan_en at 0.
- Gate-level runs (``make check-gatesim``): scan shift passes on both
  final netlists, the BIST netlist run passes 50 of 50 (2 clean, one fault
  in each of 48 macros, each named by macro and address), and the
  four-state run passes.

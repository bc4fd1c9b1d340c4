====================================================
Run record: three repairs after release 1.0
====================================================

1. Faults
=========

Three faults of release 1.0 (commit ``3edec5a``) were mended together, with
one new layout of the top and sign-off of both levels.

The sustained workload missed its rate when each row's keys came in ascending
order. coord_in stopped every read from the coordinate memory while any stripe
queue held more than QUEUE_DEPTH - 3 entries. With 8 entries, the next row's 7
queued keys of stripe 0 filled queue 0 behind the running row, so its keys of
stripes 1 to 3 stayed in the memory, and its later slots found those queues
empty. The row took 11 slots instead of 8.

The BIST request from AXI was gated with the AXI reset synchronizer's output
(``bist_start = bist_pulse && axi_rst_n``), which clears between clk edges when
the pin falls. In bist_top the request reaches start_pulse, running,
seen_busy, bist_status and axi_previous with no sampling register between,
so an assertion close to a clk edge could split them. If running took the
request and start_pulse did not, no engine started and BIST ran until rst_n.

The top's scan stitch clocked each chain's exit latch from the next top
register, the capturing one. The final netlist showed more than that: the
clock tree builder hangs every latch on the leaf nearest to it, so none of the
67 latches kept the net that the stitch gave it, the entry latches and the
latches between the clk and axi_clk branches included.

2. Mends and their checks
=========================

=====  ==========================================  ==============================================
Fault  Mend                                        Check that failed before and passes now
=====  ==========================================  ==============================================
Rate   16-entry stripe queues (``c140dff``)        case workload_sorted in the sign-off bench,
                                                   whole-run rate at least 90% of the peak;
                                                   ``make check-rate-lanes8`` at LANES = 8
BIST   request gated with a clk-edge copy of the   assertion in bist_top that start_axi changes
       AXI reset, cell_sync2 ``u_axi_req_sync``    only with a rising clk edge; reset sweep in
       (``c140dff``)                               the bench's bist test
Latch  exit latch on the partition's clock pin     ``make check-lockup-clocks`` on the final
       net; every latch moved to its launching     netlist (in the census and in make signoff)
       leaf after the tree (``ad8aa77``)
=====  ==========================================  ==============================================

The rate before and after the mend, over the whole window of 16,384
coordinates, is given in this table. Slots per row are read from the spacing
of the dQ records after each tile's first 16 rows.

=====  ===========  ================  ================
LANES  Key order    8-entry queues    16-entry queues
=====  ===========  ================  ================
4      interleaved  0.2417, 8 slots   0.2417, 8 slots
4      ascending    0.1774, 11 slots  0.2417, 8 slots
8      interleaved  0.4682, 8 slots   0.4682, 8 slots
8      ascending    0.3067, 12.5      0.4682, 8 slots
=====  ===========  ================  ================

With the 8-entry queues the ascending case fails at both lane counts, for
example::

    BENCH FAIL workload retires 0.3067 coordinates per cycle, below 90% of 0.500

On the RTL before ``c140dff`` the bench's bist run stops at the assertion::

    ERROR: rtl/top/bist_top.sv:209: bist_top: start_axi changed between clk edges

The sweep's own outcome checks were tried on a copy of the old bist_top with
700 ps of delay on start_axi into some of its registers, which gives both
splits. They fail with ``tile_ready did not rise after BIST`` (the run that
never ends) and with ``STATUS 00000000 after axi_rst_n in a BIST_CTRL write,
tile_ready fell`` (the run that ends at once). In zero-delay simulation of
the old RTL every register samples one value, so without the assertion the
sweep passes there.

The sign-off crossing search does not judge reset-domain crossings. On the
new layout it reports axi_rst_n reaching only u_rst_sync.u_axi_sync in the
func, bist and tap modes (``--only crossings``, 15 of 15 items). The reason
of the reset entry in ``signoff/sbu.toml`` now says where the synchronizer's
output goes.

3. Layout
=========

=====  ==============================  ===========================================================
Run    Flow                            Result
=====  ==============================  ===========================================================
39     ``c140dff``, old stitch         lockup check: 67 of 67 latches on another branch
40     ``ad8aa77``                     67 of 67 latches on the launching leaf; routed clean
42     trial, not taken                a buffer copy per group of latches; flat setup -10.8 ps
45     ``647af45``                     hold repair keeps 15 ps of setup; routed clean
47     trial, not taken                run 42's buffer copies with run 45's margin; flat setup
                                       -4.0 ps, clock slew 98.1 ps at SS
48     trial, entry latches beside     routed clean; flow setup -9.2 ps on the entry latches'
       their registers                 paths; top clock pins at most 56.3 ps at TT
49     trial, exit latches by the      global route WNS -42.4 ps on the entry latches' paths,
       partition's clock pin           stopped by the route gate (-42 ps)
50     trial, chains' ends on the      global route WNS -43.0 ps, stopped by the route gate
       nearest registers
51     ``1891610``                     routed clean; flow setup -0.0 ps, hold +10.2 ps; flat
                                       hold +0.5 ps at FF on scan_in[29]
53     trial, ECO at the fast corner   623 hold buffers on run 51's routed database; flat hold
       alone                           +11.5 ps
54     ``1c61c47``                     run 53 through make; routed clean
=====  ==============================  ===========================================================

The partition did not change. Its layout from an empty build folder came out
byte for byte that of release 1.0 (GDS sha256 ``7438593b767fe771``), and
again after each flow change of this record.

Run 39 laid out the repaired RTL with the old stitch. Its build was
overwritten by run 40 after the lockup check had read it, for example::

    FAIL latch scan_lockup_0_out: launched by u_part0/clk on clknet_leaf_0_clk,
         clocked from clknet_leaf_483_clk (another branch)

Run 40 reached GDS with no router violation (sha256 ``00a7c9bf7e574119``).
At global route one path missed by 14.4 ps, from scan_lockup_25_in into
u_part3's scan input, which the flow's constraints time at the functional
clock with scan_en free. The routed database met the flow's constraints with
a worst setup of 0.0 ps, a latch path borrowing exactly its slack, and a hold
of +9.5 ps. The scripted ECO stage then repaired shift hold from the reset
pins (-61.6 ps before, +6.9 ps after).

Hanging the latches on their launching leaves costs the clock tree. The 8
exit latches of each partition load the leaf that drives the partition's
clock pin, and the own clock check reads the flat skew as 112.7 ps at SS
against 71.0 ps in release 1.0 (limit 120 ps). The entry latches stand at
the partitions' scan inputs, far from their launching registers, and make
long leaf wires (103.2 ps of clock slew at scan_lockup_25_in at SS). Runs 42
and 47 gave each group of latches with one launching leaf a copy of the
leaf's buffer, fed from the same net and placed among them (38 buffers). The
skew came back (77.2 ps in run 47), but the slew moved to the copies' input
net (98.1 ps at SS at clkbuf_lockup_23/A), and the layout change cost a scan
input path its setup (-10.8 ps in run 42, -4.0 ps in run 47 on scan_in[21]
into u_axi_regs.scratch[30]). Neither was taken.

Run 45 differs from run 40 in the hold repair only. Its GDS (sha256
``12b5c4b967eb478f``) came out the same when it was built again after run 47. Sign-off had read the
path scan_in[19] into u_axi_regs.scratch[1] (14 hold buffers) 10.7 ps slower
than the flow, which read +10.6 ps. With 15 ps of setup kept in hand, the
flow reads +30.4 ps of setup on it at SS and +9.0 ps of hold at FF in func
mode. The routed database met the flow's constraints (setup 0.0 ps on a
borrowing latch, hold +7.6 ps), and the ECO stage ended at +11.5 ps of shift
hold.

Runs 48 to 54 mended the clock slew of run 44 where it arose. Run 48 stood
each entry latch beside the register that launches its bit, on that
register's leaf, instead of at the partition's scan input. The top's clock
pins then read at most 56.3 ps at TT in a flat session of that corner (the
sign-off limit is 60 ps), the exit latches the highest. The 8 exit latches of
each partition stood along its scan outputs, up to 54 um either side of its
clock pin, on the leaf that feeds that pin, whose slew they also raised.
Run 48's final stage first stopped in the chain trace, which took the scan
gate that timing repair had resized to AND2x4 for another cell; the trace
now compares cells up to their drive strength.

Run 49 stood the exit latches together by the partition's clock pin. With
the partition's clock pin lighter, its clock came earlier, and the entry
latches' paths into the partitions reached -42.4 ps at global route. Such a
path starts half a period after the top's late leaves (the latch's clock at
630 ps at SS) and ends at the partition's early clock pin (277 ps), so it
cannot fit at the functional clock wherever the latch stands. Run 50 also
took the top register nearest the partition's scan input as the last before
the partition, which shortened the wire after the latch, and started each
chain that holds axi_clk registers at the clk register nearest its scan
input: scan_in[21] into u_axi_regs.scratch[30] had needed 12 hold buffers
and missed setup by 31.1 ps at global route. Global route still read
-43.0 ps on the entry latches' paths. These paths carry data only with
scan_en at 1, through the AND gate at each partition's scan input, which
holds the input at 0 otherwise, and sign-off's shift mode times them at
10 ns. Run 51 added the top's layout constraints (``constraints/sbu_layout.sdc``),
which leave their setup out of layout as the flow already did for scan_en,
and routed clean with 105,924 cells (106,656 in run 45).

On run 51 the flat check read a hold of +0.5 ps at FF on scan_in[29] into
u_res_out.out_entry[334], where the ECO stage, with both corners loaded,
read at least +11.5 ps. Run 53 repeated the ECO on run 51's routed database
with the fast corner alone: it inserted 623 hold buffers instead of 351,
and the flat check then read +11.5 ps at the top, as the ECO session did.
Run 54 is that flow through make (commit ``1c61c47``). Its GDS (sha256
``650f4dff8164d330``) came out the same in the sign-off clone.

4. Sign-off
===========

Runs 43 and 44 used commit ``ad8aa77`` in a clone with the build of run 40
and the partition layout above. Run 41 was a partition run on ``c140dff``,
before the bench changes, and was stopped after 21 checks had passed.

The partition's run 43 (``-j 6 --record``) took 52 minutes and ended in
**SIGNOFF PASS sbu_part: 28 passed**, with every recorded figure equal to
that of run 35 (setup +15.0 ps, hold +8.7 ps, 132.7 mW, IR drop 0.254%).
Its bench ran 12 runs. The workload's two orders both gave 0.2417.

The top's run 44 (``-j 8 --record``) took 3 hours 20 minutes and ended in::

    SIGNOFF FAIL sbu (not signed off): 27 passed; failed: slack, clocks;
    not applicable: frozen, antenna, rebuilt, faults, record

============  =======  ===================================================================
Check         Verdict  Figure or first item
============  =======  ===================================================================
slack         FAIL     108 of 111; setup -0.115 ps (func, bist, tap at SS), scan_in[19] to
                       u_axi_regs.scratch[1]/SI, 1 endpoint; hold +3.6 ps
clocks        FAIL     44 of 49; clock slew 82.9 ps at TT (limit 60 ps) at
                       scan_lockup_17_in/CLK, 72 of 15,183 pins over; port skew 16.4 ps
                       (clk, SS), clk mean 531.0 ps, axi_clk mean 779.0 ps
size          PASS     72,249 cells, 15,116 registers
bench         PASS     16 of 16, coord_rate 0.2417 in both key orders
mutants       PASS     30 of 30, control 18 of 20; survivors 101 and 106
coverage      PASS     100% lines and branches
crossings     PASS     15 of 15
routing       PASS     0 of 97,893 signal nets open, no violation
ir            PASS     1.975% VDD, 1.878% VSS (limit 2.1%)
power         PASS     626.5 mW at the workload (TT)
drc           PASS     no marker on 448 of the 2,240 windows
levels        PASS     the partition's report of run 43 says PASS
============  =======  ===================================================================

The other checks (lock, structure, design, equiv, rtl, gatesim, lvs,
placement, grid, parasitics, electrical, corners, macros, sdc, constrained,
exceptions, goals) passed. The run wrote its figures (setup -0.115 ps among
them) to the clone's ``runs/signoff.csv``. They were not committed, so the
record still holds the figures of release 1.0.

Run 46 checked the layout of run 45 with ``signoff run signoff/sbu.toml
--only slack,electrical`` (62 minutes): slack 111 of 111 items, setup 0.0 ps
at SS (``u_part0/scan_out[0]`` into ``scan_lockup_0_out``, a latch that
borrows), hold +9.5 ps at FF; electrical 31 of 31. The other checks were not
run on that layout, the clock slew among them, which it shares with run 40.

Runs 52 and 55 used commit ``1c61c47`` in the clone, whose build was
brought up to that commit by make and gave the GDS of run 54.

The partition's run 52 (``-j 6 --record``) took 37 minutes and ended in
**SIGNOFF PASS sbu_part: 28 passed**, with every recorded figure equal to
that of run 43.

The top's run 55 (``-j 8 --record``) took 3 hours and ended in::

    SIGNOFF PASS sbu: 29 passed; not applicable: frozen, antenna, rebuilt,
    faults, record

============  =======  ===================================================================
Check         Verdict  Figure or first item
============  =======  ===================================================================
slack         PASS     111 of 111; setup 0.0 ps (func, bist, tap at SS), u_part0/scan_out[0]
                       into scan_lockup_0_out, a latch that borrows; hold +11.2 ps at FF,
                       u_dq_acc.east_stage[57] to u_dq_acc.east_stage[61]/SI
clocks        PASS     49 of 49; clock slew at most 36.9 ps at TT (scan_lockup_1_out/CLK,
                       limit 60 ps), 0 of 15,186 pins over; port skew 15.4 ps (clk, SS),
                       clk mean 529.9 ps, axi_clk mean 772.6 ps
size          PASS     72,249 cells
bench         PASS     16 of 16, coord_rate 0.2417 in both key orders
mutants       PASS     30 of 30, control 18 of 20
coverage      PASS     100% lines and branches
crossings     PASS     15 of 15
routing       PASS     0 of 97,654 signal nets open, no violation
ir            PASS     1.975% VDD, 1.878% VSS (limit 2.1%)
power         PASS     625.7 mW at the workload (TT)
drc           PASS     no marker on 448 of the 2,240 windows
levels        PASS     the partition's report of run 52 says PASS
============  =======  ===================================================================

The other checks (lock, structure, design, equiv, rtl, gatesim, lvs,
placement, grid, parasitics, electrical, corners, macros, sdc, constrained,
exceptions, goals) passed. Runs 52 and 55 wrote their figures to
``runs/signoff.csv``, which is committed with them: at the top setup
0.0 ps, hold +11.2 ps, 625.7 mW and 168,149 timed endpoints, against
+46.1 ps, +10.6 ps, 625.7 mW and 166,388 in release 1.0. The recorded
synthesis count (72,428) counts buffers and ties, which the size check
sets aside (72,249).

5. Own checks
=============

The own checks of ``make signoff`` ran on the builds of runs 40 and 45 with
4 threads. All passed on both. The figures of run 45 are given in this
table.

=====================  ==========================================================================
Check                  Result
=====================  ==========================================================================
Flat timing            five modes, SS and FF: setup 0.0 ps at SS (latch borrowing) and +109.5 ps
                       at FF, hold +9.1 ps at FF in every mode
Clock tree, flat       SS: insertion mean 583.4 ps, max 630.8 ps, skew 114.4 ps; FF: max
                       379.4 ps, skew 72.2 ps (limits 650 ps and 120 ps)
SLVT census            14.1% (sbu_part), 14.2% of 94,339 cells (sbu), 14.1% over the unit
Scan chain lengths     32 chains of 2,354 to 2,356 flops, spread 0.08%
Lockup latches         67 of 67 on their launching leaf
Scan shift             partition: 8 of 8 chains; top: 32 of 32 chains
BIST, final netlists   50 of 50 runs
Four-state run         XPROP PASS
eqcheck                sbu_part EQUIVALENT (2,495 compare points), sbu EQUIVALENT (3,473)
Floorplan, bumps       both pass
=====================  ==========================================================================

``make views`` on the build of run 45 wrote 37 files. The readback met the
func mode at SS (+29.8 ps setup, +35.0 ps hold) and at FF (+197.1 ps setup,
+12.2 ps hold).

The same checks ran on the build of run 54 (commit ``1c61c47``) with 4
threads, and all passed:

=====================  ==========================================================================
Check                  Result
=====================  ==========================================================================
Flat timing            five modes, SS and FF: setup 0.0 ps at SS (latch borrowing), +109.3 ps at
                       FF; hold +9.1 ps at FF in every mode, +11.5 ps at the top
Clock tree, flat       SS: insertion mean 545.1 ps, max 578.3 ps, skew 72.9 ps; FF: max
                       359.9 ps, skew 58.2 ps; clock-path slew (no limit) 85.4 ps at SS and
                       59.9 ps at FF, both at clkbuf_leaf_439_clk/A
SLVT census            14.1% (sbu_part), 11.6% of 93,986 cells (sbu), 13.6% over the unit
Scan chain lengths     32 chains of 2,354 to 2,356 flops, spread 0.08%
Lockup latches         70 of 70 on their launching leaf
Scan shift             partition: 8 of 8 chains; top: 32 of 32 chains
BIST, final netlists   50 of 50 runs
Four-state run         XPROP PASS
eqcheck                sbu_part EQUIVALENT (2,495 compare points), sbu EQUIVALENT (3,473)
Floorplan, bumps       both pass
=====================  ==========================================================================

The clock-path slew at TT, the corner of sign-off's clock slew limit, was
read outside make, with the own clock check's script and a copy of it that
lists every clock pin over 45 ps, in flat sessions of the typical corner.
On the build of run 48 the top's clock pins read at most 56.3 ps
(scan_lockup_23_out/CLK). On the build of run 54 no top register or latch
clock pin read over 45 ps, nor any partition's root buffer input over
47.5 ps. The 32 pins over 60 ps are leaf buffer inputs on two nets where
the tree builder drives many leaf buffers from one BUFx12:
clknet_9_12__f_clk with 46 (22 over, at most 67.5 ps) and
clknet_9_16__f_clk with 39 (10 over, at most 62.9 ps). Sign-off's limit
does not cover them.

``make views`` on the build of run 54 wrote 37 files. The readback met the
func mode at SS (+12.4 ps setup, +35.6 ps hold) and at FF (+196.2 ps setup,
+12.5 ps hold). The mean clock arrivals of the views are clk 489.5 ps,
axi_clk 733.9 ps and tck 28.6 ps at SS.

6. Not checked
==============

- The top's whole sign-off has not run on the layouts of runs 45 and 48 to
  51; run 55 signed off the layout of run 54.
- The clock-path slew at TT was read outside make; the own clock check reads
  SS and FF and reports the slew without judging it, since the constraints
  set no clock-path limit.
- LANES = 8 was run in RTL simulation only, with the workload's two orders.
- The reset sweep covers three points of the request. A split is shown by the
  assertion, not by the outcome checks, in zero-delay simulation.
- The bench's runs take 41 to 45 s together, over the 40 s that sign-off
  asks for, which makes its gate-level and mutant runs slower.

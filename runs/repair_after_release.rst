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

=====  ========================  ==============================================================
Run    Flow                      Result
=====  ========================  ==============================================================
39     ``c140dff``, old stitch   lockup check: 67 of 67 latches on another branch
40     ``ad8aa77``               lockup check: 67 of 67 on the launching leaf; routed clean
42     trial, not taken          latches on buffers of their own; flat setup -10.8 ps
=====  ========================  ==============================================================

The partition did not change. Its layout from an empty build folder came out
byte for byte that of release 1.0 (GDS sha256 ``7438593b767fe771``).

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

Hanging the 8 exit latches of each partition on the leaf that drives the
partition's clock pin delays that pin. The own clock check reads the flat
skew as 112.7 ps at SS against 71.0 ps in release 1.0 (limit 120 ps), with
the partition pins at 312.1 ps. Run 42 tried a copy of each launching leaf's
buffer, fed from the same net, for each group of latches (38 buffers). The
partition pins came back, but the layout changed enough that a scan input
path, scan_in[20] into u_axi_regs.scratch[4], missed setup at SS by 10.8 ps
in the flat check, so the flow of run 40 was kept and rebuilt byte for byte.
The skew stands as an open item.

4. Sign-off
===========

Both runs used commit ``ad8aa77`` in a clone with the build of run 40 and
the partition layout above. Run 41 was a partition run on ``c140dff``, before
the bench changes, and was stopped after 21 checks had passed.

The partition's run 43 (``-j 6 --record``) took 52 minutes and ended in
**SIGNOFF PASS sbu_part: 28 passed**, with every recorded figure equal to
that of run 35 (setup +15.0 ps, hold +8.7 ps, 132.7 mW, IR drop 0.254%).
Its bench ran 12 runs. The workload's two orders both gave 0.2417.

The top's run 44 (``-j 8 --record``) started after run 43 on the same clone.

5. Own checks
=============

The own checks of ``make signoff`` ran on the build of run 40 with 4 threads.
All passed. Their figures are given in this table.

=====================  ==========================================================================
Check                  Result
=====================  ==========================================================================
Flat timing            five modes, SS and FF: setup 0.0 ps at SS (latch borrowing) and +109.1 ps
                       at FF, hold +9.1 ps (func, bist, tap) and +6.4 ps (shift, capture) at FF
Clock tree, flat       SS: insertion mean 583.1 ps, max 630.0 ps, skew 112.7 ps; FF: max
                       378.8 ps, skew 72.1 ps (limits 650 ps and 120 ps)
SLVT census            16.2% of 94,224 cells (sbu), 14.5% of 461,680 over the unit (limit 25%)
Scan chain lengths     32 chains of 2,354 to 2,356 flops, spread 0.08%
Lockup latches         67 of 67 on their launching leaf
Scan shift             partition: 8 of 8 chains; top: 32 of 32 chains
BIST, final netlists   50 of 50 runs
Four-state run         XPROP PASS
eqcheck                sbu_part EQUIVALENT, sbu EQUIVALENT (3,473 compare points)
Floorplan, bumps       both pass
=====================  ==========================================================================

``make views`` on the same build wrote 37 files. The readback met the func
mode at SS (+22.1 ps setup, +15.5 ps hold) and at FF (+205.4 ps setup,
+2.7 ps hold).

6. Not checked
==============

- LANES = 8 was run in RTL simulation only, with the workload's two orders.
- The reset sweep covers three points of the request. A split is shown by the
  assertion, not by the outcome checks, in zero-delay simulation.
- The bench's runs now take 41 s together, over the 40 s that sign-off asks
  for, which makes its gate-level and mutant runs slower.

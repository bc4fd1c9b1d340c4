===================================================
Run record: core reset race and random-start checks
===================================================

1. Core reset during the dK readout
===================================

The resets run (``+test=resets +case=small +seed=5 +fault=14,43,200``) passed
in Verilator and failed in the four-state simulator at the falling edge where
the bench asserts rst_n during the dK readout:

::

    BENCH FAIL result beat 0: got kind 1 index 12 word 4 last 0, expected kind 0 index 0 word 0 last 0 (cycle 5770)

The fault was in the bench. At that edge rst_n, core_rst_n and datapath_rst_n
were still high, and the beat on the port was beat 196 of the pass (dK record
12, word 4), which is the beat the checker was due to see. pulse_core_reset
lowered rst_n by a nonblocking assignment but moved stream_epoch by a blocking
one. The result checker runs at the same falling edge. Where it ran after the
task, it saw the new epoch while rst_n still read high, restarted its count and
judged the old beat as beat 0 of the next pass. Verilator ran the checker
first, which hid the race.

The design dropped the work as the specification requires. A monitor on the
result path gave the following, one line per falling edge (res_valid, output
pair flags, FIFO count, accumulator read row and rows written):

::

    c5770 rst1 core1 dp1 | rv1 full01 cnt1 | rrow24 rw29 dkv1
    c5771 rst0 core0 dp0 | rv0 full10 cnt1 | rrow25 rw29 dkv1
    c5772 rst0 core0 dp0 | rv0 full00 cnt0 | rrow0  rw0  dkv0

The epoch now moves by ``stream_epoch <= stream_epoch + 1``, so it changes in
the same update as rst_n. No RTL was changed for this finding. start_pass
still moves the epoch by a blocking assignment, which is harmless because it
runs with rst_n high and before any result of the pass can arrive.

2. Checks from a random start
=============================

The concurrent assertions of the top used ``disable iff (!rst_n)``, where
rst_n is datapath_rst_n, a register that is random before its first edge. The
first edge then judged random state:

::

    %Error: slot_sched.sv:536: Assertion failed in sbu_tb.dut.u_slot_sched: slot_sched: more than 32 rows in flight
    %Error: row_in.sv:415: Assertion failed in sbu_tb.dut.u_row_in: row_in: D of a row arrived before the previous one was written

Every module of the top with such assertions (coord_in, coord_queue, dq_acc,
res_out, row_in, slot_sched and stream_rx) now has a simulation-only flag
reset_seen. It is 0 at time zero and is set at the first edge where the
module's rst_n is low, which is the edge where its registers are cleared. The
assertions are disabled while ``!reset_seen || !rst_n``.

With the top gated, the partition checks fired next:

::

    %Error: slot_fifo.sv:72: Assertion failed in sbu_tb.dut.u_part1.u_grad_scalar.u_rows: slot_fifo: pops in consecutive cycles
    %Error: dq_partial.sv:421: Assertion failed in sbu_tb.dut.u_part3.u_dq_partial: dq_partial: write data and write address out of step

The partition enables its checks with ``rst_n && reset_n``, which holds only
where the pin comes from a real reset. At the top the pin is part_rst_n, and
the part_link flops that carry it have no reset, so pin and flop can both
start high for two edges. In simulation sbu_part now also waits until pin and
flop were low together at an edge. From that edge the flop stays low at least
one more edge and then follows the pin through the whole reset. Synthesis
keeps ``rst_n && reset_n``, which feeds only the checks.

3. Results
==========

The runs below were made before and after the changes. Random starts used
``+verilator+rand+reset+2`` on a bench built with ``--x-initial unique
--x-assign unique``, and the four-state simulator's random start on sbu.

=====================================  ========================  ==========================================  =============
Run                                    Start                     Before                                      After
=====================================  ========================  ==========================================  =============
resets, four states                    X                         Fails at cycle 5770                         Pass
resets, four states                    Random, seed 3            Fails, 2 partition checks and cycle 5770    Pass
resets, four states                    Random, seed 4            Not run                                     Pass
resets, Verilator                      Random, seeds 11 and 12   Fails at the first edge (slot_sched,        Pass
                                                                 row_in)
stalls, Verilator                      Random, seeds 11 and 12   Fails at the first edge (slot_sched,        Pass
                                                                 row_in)
resets and stalls, Verilator           Random, seeds 13 and 14   Not run                                     Pass
resets and stalls, Verilator           All ones                  Not run                                     Pass
Ten bench runs of the sign-off         Zeros                     Not run                                     Pass, 14 of
                                                                                                             14 items
=====================================  ========================  ==========================================  =============

Two faults were forced after the reset in the four-state simulator, to show
that the gated checks still judge. in_flight of slot_sched forced to 33 at
cycle 3000 fired "more than 32 rows in flight", and partial_valid with dk_valid
forced high in u_part2.u_pq_out fired "partial and dK word in one cycle" from
a random start.

4. Not checked
==============

The netlist runs from random start states and from all ones were not made,
because no netlist was built with these changes. The other eight bench runs
were not made from a random start. Lint at LANES 4 and 8 with ``-Wall`` shows no new
warning. The bench reports a failed comparison only as a "BENCH FAIL" line, so
the four-state simulator exits 0 on such a run and only the text tells the
result.

===========================================
Run record: first whole sign-off of the top
===========================================

1. Result
=========

The routed top of run 14 (commit ``c01b0eb``), with the partition of run 13,
was put through a whole ``signoff run signoff/sbu.toml -j 4`` from 19:06.
The checks that had reported when this record was written, 95 minutes in,
are given in this table. Timing, clocks, electrical, ir, routing and drc were
still running, so their verdicts are not part of this record.

===========  =======  ======================================================================
Check        Verdict  Figure or first failing item
===========  =======  ======================================================================
lock         PASS     2 of 2
size         PASS     2 of 2
structure    FAIL     67 lockup latches and 54 reserved coordinate bits not yet allowed
design       PASS     14 of 14
placement    PASS     4 of 4
bench        PASS     15 of 15
rtl          FAIL     32 partition scan_in pins differ, 102 dq_acc registers undecided
coverage     PASS     6 of 6
equiv        FAIL     the same 32 partition scan_in pins
gatesim      FAIL     0 of 22: partition assertions fire at the first edge
grid         PASS     7 of 7
mutants      PASS     2 of 2
lvs          FAIL     4 shorts
crossings    PASS     15 of 15
power        PASS     3 of 3
macros       PASS     23 of 23
===========  =======  ======================================================================

2. Causes
=========

The lockup latches and the reserved bits 7 and 11 to 63 of the coordinate
beat are now listed under ``[[allow]]`` with their reasons, and the structure
check passes 7 of 7 on the same netlist (``--only structure``).

The partitions' scan_in pins are tied low in the RTL and driven by the
stitched chains' lockup latches in the netlist. With scan_en held at 0 the
partitions never read them, but the sign-off compares them as macro inputs,
and ``[[inserted]]`` accepts top ports only: ``u_part*/scan_in*`` is refused
as matching no port of the final netlist. The equivalence checker proves the
top's final netlist equal to the RTL with scan_en at 0 (``make eqcheck-top``,
exit 0, 3,473 compare points).

Every gate-level run stops at the first clock edge on an assertion in a
partition's RTL (``slot_fifo: pops in consecutive cycles``). The partitions
are simulated as RTL under the top's netlist, and their check enable comes
from registers that no reset has set yet, from random and all-ones starts.
The assertions have to wait for a reset. The bench on RTL and the partition's
own gate-level runs pass.

The four shorts are the router's: one M4 short between two top nets in the
strip and three pairs of top nets joined through partition pin shapes on M6
at the partitions' south edge, despite the top's M6 obstruction there.

3. Own checks on the same layout
================================

The flat checks ran on the top's final netlist and the partitions' netlists,
with the sign-off's SS parasitics of the top (the flow has no SPEF of the
top) for both corners, and the partitions' extracted wires. Their figures are
given in this table.

===============================  ==================================================
Check                            Result
===============================  ==================================================
flat timing, func/bist/tap, SS   setup +11.3 ps, hold +22.1 ps
flat timing, func/bist/tap, FF   setup +190.9 ps, hold +10.2 ps
flat timing, shift/capture, SS   setup -470.4 ps (rst_n to the readies), hold -85.7 ps
flat timing, shift/capture, FF   setup -279.3 ps, hold -59.9 ps (AXI reset removal)
flat clock, SS                   insertion 548.9 ps mean, 594.1 ps max, skew 98.4 ps
flat clock, FF                   insertion 336.3 ps mean, 371.7 ps max, skew 71.2 ps
equivalence, top                 EQUIVALENT (exit 0)
BIST on the final netlist        50 of 50 runs pass
scan shift, 32 chains            passes
four-state run after reset       13 of 13 control outputs known
census                           SLVT 12.3% (top), chains within 0.09%
===============================  ==================================================

The top's share of the insertion is 276.8 ps to the partition clock pins at
SS (plan 240) and the partitions' own is 280 ps mean (plan 370), so the sum
stays within 650 ps. The scan-mode misses are on paths from rst_n and
axi_rst_n, which the scan modes time as data on clk with half-period budgets
on both ports. They are listed in ``signoff/pending``.

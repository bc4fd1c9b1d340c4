============================================
Run record: second whole sign-off of the top
============================================

1. Result
=========

The top of commit 411d38b (layout of 30c0f8a, run 17 of the table) was put
through ``signoff run signoff/sbu.toml -j 4 --record``, started at 01:35.
The checks that had reported when this record was written are given in this
table.

===========  =======  ======================================================================
Check        Verdict  Figure or first failing item
===========  =======  ======================================================================
lock         PASS     2 of 2
size         PASS     2 of 2
structure    PASS     7 of 7, 66 lockup latches and 54 unread inputs listed
design       PASS     14 of 14
equiv        PASS     6 of 6, with scan_en = 0
bench        PASS     15 of 15
coverage     PASS     6 of 6
gatesim      PASS     22 of 22, on the synthesis and the final netlist
placement    PASS     4 of 4
rtl          PASS     7 of 7; 22 compare points rest on random runs
lvs          PASS     7 of 7, the partitions traced to their pins
crossings    FAIL     the entry for axi_rst_n in func, bist and tap matches no crossing
mutants      PASS     2 of 2
power        PASS     3 of 3
grid         PASS     7 of 7
ir           FAIL     6.83% on VDD, 6.86% on VSS (48 mV) at u_lsemem.u_ram, limit 2.1%
parasitics   PASS     3 of 3
electrical   PASS     31 of 31
slack        PASS     111 of 111; func setup +143.8 ps at SS, hold +17.8 ps at FF
corners      PASS     20 of 20
===========  =======  ======================================================================

The run had not ended at 03:25, when this record was written for the
session's landing: drc, routing, macros, clocks, sdc, constrained,
exceptions, goals and record had not reported, so the top has no verdict and no row in ``runs/signoff.csv`` from
this run. The slack figures are the first lines of the sign-off's own
setup and hold reports of the func mode; the partitions are timed there by
their Liberty views. The flow's own extracted timing and the flat timing and clock
checks on the same layout are in ``runs/top_clean_route.rst``.

2. Causes and fixes
===================

A first run of this session was stopped by the kernel after 23 minutes: the
sign-off process held 44.6 GB, beside a drc run of the partition, on a
machine of 47 GB. The second run ran alone, with 24 GB of swap added.

The equiv and rtl items that failed in the first top run, the 32 partition
scan inputs, pass: each is now gated with scan_en at the partition pin, so
outside shift it holds the 0 that the RTL ties it to. The gatesim runs pass
since the partitions' checks wait for a reset (commit 5a66ddd). The lvs
check passes since the router's shorts at the partition edge are gone.

The crossings check failed on the configuration, not on the design. Since
the port gating is held released in test mode (commit e1d4190), axi_rst_n
reaches only its own synchronizer in the func, bist and tap modes, and the
entry that named it for the asynchronous clear of registers matched
nothing. That entry now names rst_n alone. The corrected entry (commit a9eeac7) has not been
run yet.

The ir check fed the grid at the 351 and 342 bump points of each rail and
read 6.8% at the top's lse memory, against 2.1%. The top's memory grid only
connects the memories' M4 bars to the core's M5 straps, 5.4 um apart, and
has no straps of its own as the partition's has. This is open in
``signoff/pending``.

3. Left open
============

The top's IR drop, the checks that had not reported, and a rerun of
crossings with the corrected entry.

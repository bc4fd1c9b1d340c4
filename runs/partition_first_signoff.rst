=================================================
Run record: first whole sign-off of the partition
=================================================

1. Result
=========

The routed partition of commit 038ec36 (run 10 of the table, with the scan
inverter nets renamed) was put through a whole ``signoff run
signoff/sbu_part.toml -j 4``. It took 62 minutes and ended in SIGNOFF FAIL
with 19 checks passed. The checks and their verdicts are given in this table.

===========  =======  ======================================================================
Check        Verdict  Figure or first failing item
===========  =======  ======================================================================
lock         PASS     2 of 2
size         PASS     2 of 2
placement    PASS     4 of 4
structure    FAIL     ``test_mode`` is an unread input
design       PASS     14 of 14
grid         PASS     7 of 7
lvs          PASS     7 of 7
equiv        PASS     6 of 6, with scan_en = 0
crossings    PASS     6 of 6
coverage     PASS     3 of 3
power        PASS     132.4 mW at the workload
bench        PASS     13 of 13
parasitics   PASS     3 of 3
electrical   FAIL     scan-enable slew 0.383 ns (limit 0.32), three inputs without a buffer
corners      PASS     17 of 17
slack        FAIL     setup -233 ps in bist mode (BIST engine to key-gradient bank data)
ir           FAIL     1.69% drop on VDD at a partial file (limit 0.3%)
macros       PASS     15 of 15
rtl          FAIL     7,290 of 15,064 registers' next states differ, mostly delay lines
routing      PASS     6 of 6, no marker
gatesim      FAIL     BIST runs with a fault outside partition 0 see no failure
exceptions   PASS     3 of 3
clocks       FAIL     clock pin slew 88 ps at TT (limit 60)
constrained  PASS     33 of 33
sdc          PASS     38 of 38
drc          PASS     3 of 3
mutants      OPEN     25 of 30 caught, listed as pending
goals        FAIL     the pending row for bench_coord_rate matches no failure
record       ERROR    ``runs/signoff.csv`` has no row yet
===========  =======  ======================================================================

2. Causes and fixes
===================

The flow read only the functional SDC, which holds bist_en and scan_en by
case analysis. Repair therefore never saw the BIST paths into the memories
(the setup miss in bist mode and the hold misses at the fast corner) nor
the scan-enable net, whose slew it left unrepaired. The flow now reads one
SDC for layout with both controls free (``sbu_part_flow.sdc`` and
``sbu_flow.sdc``), so synthesis and every repair time all modes at the
functional clock. Sign-off keeps its four mode files.

No stage buffered the ports, and three inputs met logic directly. Placement
now runs ``buffer_ports`` after the pins are placed, and the scan stitching
keeps a buffer at every scan port.

The clock slew miss came from leaves of up to 35 registers. Clusters are now
limited to 16 sinks within 20 um. The memories' clock pins (25 fF each) had
been hung straight on register leaves. Each memory now gets its own tree
buffer beside the nearest leaf buffer, fed from the same net.

The drop of 1.69% sat at the partial files, whose M4 supply bars met only
one or two core M5 straps. The memory grid now carries its own M5 straps at
1.08 um pitch connected to M6, and the core M5 pitch went from 5.4 to
2.7 um.

The fault plusarg of the memory models did not match the instance paths of
the flattened netlist, in which the simulator prefixes each escaped name
with ``u_``. The models now accept that prefix. The bench on RTL was not
affected.

The rtl check compares against the RTL register by register. The equivalence
checker proves the same final netlist equal to the RTL with scan_en held at
0 (exit 0, EQUIVALENT). The registers that differ are the valid pipelines of
the delay lines, which synthesis merges where two lines carry the same
valid, and the data stages they gate. They are to be listed as retimed once
the check has been run again on the new layout.

``test_mode`` is a port of every partition by the plan, and nothing inside
the partition reads it. It is listed under ``[[allow]]`` with that reason.

3. Not checked
==============

The partition's views for the top were written from this layout, but the top
itself had no whole sign-off run at this point.

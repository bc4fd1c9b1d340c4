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

4. The run after the fixes
==========================

The partition was rebuilt with the fixes above (run 12 of the table: +13.6 ps
setup at SS, +10.2 ps hold at FF, 38.8 ps skew, 24 edges of global overflow,
no router marker) and put through a second whole ``signoff run -j 4``. The
layout was built before commit ``c01b0eb``, whose route stage changes only
the rip-up rounds and the handling of a refused extraction, neither of which
the partition reaches. It took 57 minutes and ended in SIGNOFF FAIL
with 24 checks passed. The checks that changed are given in this table.

===========  ===========================  ==========================================
Check        First run                    Second run
===========  ===========================  ==========================================
structure    FAIL (test_mode unread)      PASS, 7 of 7
electrical   FAIL (scan-enable slew)      PASS, 25 of 25
slack        FAIL (-233 ps, bist)         PASS, 72 of 72; +20.9 ps setup, +1.8 ps hold
clocks       FAIL (88 ps slew at TT)      PASS, 20 of 20; 29.9 ps skew, 295 ps latency
gatesim      FAIL (faults not planted)    PASS
mutants      OPEN (25 of 30)              PASS, 29 of 30
coverage     PASS                         PASS, with the three exclusions
ir           FAIL (1.69%)                 FAIL (0.328% VDD, 0.319% VSS; limit 0.3%)
rtl          FAIL (7,290 registers)       FAIL (6 registers of the weight multiplier)
drc          PASS                         FAIL (3 V0 cuts, rule V0.M1.AUX.3)
record       ERROR                        ERROR (no row in runs/signoff.csv)
===========  ===========================  ==========================================

Some lines of the report are quoted below.

.. code-block:: text

   FAIL  ir     drop/VDD: 0.32843 % (at most 0.3), 2.3 mV at u_dq_partial.u_file0.u_ram (35.716, 26.88)
   FAIL  rtl    registers: 6 of 15092 registers' next states differ from the RTL:
                u_grad_scalar.u_weight.u_core.r1_exp[7], ... r1_inf, u_grad_scalar.u_weight.u_core.r1_nan and 1 more
   FAIL  drc    rule/V0.M1.AUX.3: 3 of 'V0 must exactly be the same width as M1 ...' at (54.15, 59.27),
                (16.32, 107.59), (94.69, 67.09) in sbu_part
   SIGNOFF FAIL sbu_part (not signed off): 24 passed; failed: rtl, ir, drc, record

The equivalence checker proves the same final netlist equal to the RTL
(exit 0, 2,495 compare points, ``make eqcheck-part``), so the six registers
of the rtl check are not a known fault of the netlist, and their cause was not
found. The drop halved from the first run with the denser grid but is still
0.03 points over, at the same partial file. The DRC deck ran on 76 of the
die's 377 windows, so the three V0 cuts may not be all. These items are open
in ``signoff/pending``. The run was not repeated with ``--record``, so
``runs/signoff.csv`` has no row yet.

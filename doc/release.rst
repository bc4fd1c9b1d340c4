.. ============================================================================
.. release.rst : Ossa-SBU release notes
.. ============================================================================

=========================
Ossa-SBU Release Notes
=========================

1 Release 1.0
=============

Release 1.0 is the design of commit ``3edec5a``: RTL, constraints, layout
flow and sign-off configuration. Commit ``e407992`` adds the sign-off figures
of that design to ``runs/signoff.csv``, and changes no input of the build.

It was built and signed off by one ``make signoff`` in a fresh clone of
``3edec5a`` with an empty build folder (runs 35 and 37 of the table of runs;
the record is ``runs/clean_signoff.rst``). The release runs
(``signoff run ... --release``) were made on that same build: run 36 for
``sbu_part`` and run 38 for ``sbu``. Both ended in SIGNOFF PASS with the
release bars, so release 1.0 is signed off and released at both levels.

=========  =================================  ===========================================
Level      Sign-off run (make signoff)        Release run
=========  =================================  ===========================================
sbu_part   run 35: SIGNOFF PASS, 28 checks    run 36: SIGNOFF PASS, 29 checks, release
sbu        run 37: SIGNOFF PASS, 29 checks    run 38: SIGNOFF PASS, 30 checks, release
=========  =================================  ===========================================

Both GDS files of the build are byte for byte those of the layout runs 31
and 32 (sha256 ``7438593b...`` for ``sbu_part``, ``b567df54...`` for
``sbu``). The build is deterministic at a fixed thread count: the
layout step takes about nine minutes with 8 threads.

2 Figures
=========

Every figure below comes from the runs named in section 1, or from the own
checks that the same ``make signoff`` ran on that build.

===============================  =====================================  =====================================
Figure                           sbu_part                               sbu
===============================  =====================================  =====================================
Cells at synthesis               79,737 (15,079 registers)              71,541 (14,942 registers)
Outline                          129.6 x 285.12 um (36,952 um2)         555.12 x 395.28 um (219,428 um2)
Setup, every mode and corner     +15.0 ps (SS)                          +46.1 ps (SS)
Hold, every mode and corner      +8.7 ps (FF)                           +10.6 ps (FF)
Clock latency at port registers  291.1 ps, port skew 9.8 ps (SS)        clk 518.7 ps, port skew 11.6 ps (SS)
Power at the workload (TT)       132.7 mW                               625.7 mW, partitions included
Static IR drop                   0.254% (limit 0.3%)                    1.975% VDD, 1.879% VSS (limit 2.1%)
drc windows without a marker     76 of 377                              448 of 2,240
Mutants caught                   29 of 30, control 18 of 20             30 of 30, control 18 of 20
Coverage                         100% lines and branches                100% lines and branches
===============================  =====================================  =====================================

The own checks of the same run passed:

- flat timing over both levels in the five modes: worst setup +8.6 ps at SS,
  worst hold +9.1 ps at FF, with the flow's parasitics;
- flat core clock insertion 573.2 ps at most and skew 71.0 ps at SS
  (targets 650 ps and 120 ps), 357.3 ps and 58.6 ps at FF;
- SLVT share 14.1% in the partition, 13.9% at the top, 14.1% over the unit
  (limit 25%);
- 32 scan chains of 2,349 to 2,351 flops (spread 0.09%), scan shift through
  every chain on both final netlists;
- BIST on the final netlists, the four-state run, eqcheck of both final
  netlists against the RTL, the floorplan check and the bump check (their
  results are in ``runs/clean_signoff.rst``, section 5).

The sustained workload rate is 0.2417 coordinates a cycle, against the
locked goal of 0.225 (90% of the peak at LANES = 4).

3 Hand-off views
================

``make views`` was run on the release build, at commit ``3edec5a``. It wrote
37 files for the two levels into ``build/views/`` with a manifest of their
sha256, and read the top back as a chip does: 1,033 signal pins agree in
the netlist, the LEF and the three Liberty views, and the one-instance chip
netlist meets the functional SDC at SS with +26.9 ps setup and +17.0 ps
hold. The views are built, not committed. Their use is described in the
Integration Notes, section 9.

4 Open items and known limits
=============================

- Five mutants survive and are argued equivalent at the ports in
  ``runs/bench_mutants.rst``: the delay-line valid bits (top 101 and 106,
  partition 3), the kv_store cycle counter (partition 91) and the
  partition's BIST done (partition 100). Both levels pass the mutant bars
  with them.
- The top's Liberty has no arc from clk to axi_clk_out, so a chip cannot time
  the forwarded clock from the view alone (Integration Notes, section 9.2).
- In the top's LEF, 979 of 1,033 signal pin shapes lie under an obstruction
  made by the pin's own wire running inwards. No chip router was run on it.
- The readback of the views timed the func mode at SS only. ``make views``
  has read the top back at FF too since the release (+3.2 ps hold,
  ``runs/views_readback.rst``); the other modes are not read back.
- The drc deck ran on the windows that sign-off drew (76 of 377 in the
  partition, 448 of 2,240 at the top), not on the whole die.
- The kit has no LVS deck: sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device, and the memories are black boxes with
  their LEF pins.
- The memories have typical-only timing views and no power model beyond the
  estimate of the Specification, section 7.4, so their paths carry twice the
  derate and power and IR drop are estimates.

5 Errata
========

Three faults of release 1.0 were found after the release. They are repaired
from commit ``c140dff`` on (``runs/repair_after_release.rst``). The
partition of the repair is signed off at commit ``1c61c47`` (run 52), and
the top, with its clock tree rebuilt, at commit ``d046e80`` (run 59,
``runs/top_clock_fanout.rst``).

- With each row's keys in ascending order the sustained workload takes 11
  slots a row and retires 0.1774 coordinates per cycle at LANES = 4 (0.3067
  at LANES = 8), below 90% of the peak. The stripe queues hold 8 entries.
- An AXI reset asserted close to the clk edge at which a BIST_CTRL request
  reaches the BIST engine can leave BIST running until rst_n, or end a run at
  once with the previous run's flags.
- No lockup latch of the scan chains is clocked from its launching
  register's branch, so shift hold at FF at the partition boundaries rests on
  delay alone.

6 Rebuilding
============

From a checkout of the release commit, with the tools of ``tools/README.rst``
and the machine's ``signoff`` command::

    make signoff        # both levels to GDS, both whole sign-offs, own checks
    make views          # hand-off views from that build

``make signoff`` writes its table of results to ``build/signoff/summary.txt``
and exits 0 only when both levels end in SIGNOFF PASS and every own check
passes. ``make signoff SIGNOFF_RELEASE=--release`` applies the release bars
to both whole runs, which then compare their figures with
``runs/signoff.csv``.

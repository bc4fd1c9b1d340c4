=====================================
Run record: the top's clock latencies
=====================================

1. Question
===========

The top's whole sign-off of run 25 reported a clock latency of 773.5 ps,
while the flat clock check gave 599.6 ps of largest insertion at SS against
the 650 ps target of the core clock. The two figures count different
clocks and registers.

2. What each figure counts
==========================

The sign-off clocks check was run again on the layout of run 25, with
``signoff run signoff/sbu.toml --only clocks`` into a folder of its own. Its
timing tables list, for each mode and corner, the clock arrival at every
register of the top's own netlist. The partitions' registers and the
memories' clock pins are not among them, because the top reads each
partition as its timing view. The arrivals were averaged by clock, with the
results in this table (func mode; bist and tap give the same figures).

=========  =========  ==============  =============  =============
Clock      Registers  Corner          Mean (ps)      Max (ps)
=========  =========  ==============  =============  =============
axi_clk    109        SS              773.5          775.2
clk        14,852     SS              546.9          589.4
tck        47         SS              48.4           53.4
axi_clk    109        FF              447.2          448.3
clk        14,852     FF              335.5          365.4
tck        47         FF              27.7           29.8
=========  =========  ==============  =============  =============

The 773.5 ps is therefore the mean latency of the 109 registers of the
divided AXI4-Lite clock at SS, from the clk port through the divider and
the bypass mux (axi_clk is created on u_clk_div.u_bypass.u_mux/Y) and the
AXI clock's own tree. It is not the core clock.

The flat check (``make check-clock``) times the core clock clk alone, in
func mode at SS and FF, over the top's registers, the partitions' registers
through their netlists and parasitics, and the memories' clock pins. Its
599.6 ps was the largest such arrival on the layouts of runs 22 and 24.

3. The AXI4-Lite clock against its interface
============================================

The AXI4-Lite ports are timed against the forwarded clock axi_clk_out,
which leaves on the same tree, so the latency of axi_clk counts on both
sides of each port budget. In the same run the AXI4-Lite paths had these
worst slacks: input setup +86.6 ps at SS (axi_araddr[6] to the read data
registers) and output hold +40.0 ps at FF (axi_bresp[0]). No AXI port path
failed in any mode or corner. The latency of axi_clk is therefore held to
what its own interface needs, and no redesign of the core clock tree
follows from it.

4. The core clock on the new layout
===================================

On the layout of run 27, ``make check-clock`` gave these figures for clk
over both levels.

======  ==========================  ============  =====================
Corner  Insertion mean / max (ps)   Skew (ps)     Limit
======  ==========================  ============  =====================
SS      531.8 / 572.3               77.6          650 ps, 120 ps
FF      327.4 / 361.5               67.2          650 ps, 120 ps
======  ==========================  ============  =====================

The largest arrival at SS is at a register of u_part3's key-gradient
update, the partition farthest from the southwest clock entry.

5. Not checked
==============

The clocks run was stopped once its timing tables for every mode at SS and
FF were written, so its own verdict was not read. The build folder moved to
the new partition layout while it ran, so its later modes read the new
partition's timing views; the top's own register arrivals do not depend on
them, and func, bist and tap gave the same figures. The top's whole
sign-off on the new layout reports its own figure.

6. On the release build
=======================

The top's whole sign-off of the clean ``make signoff`` run (run 37,
``runs/clean_signoff.rst``) passed its clocks check, 49 of 49 items. Its
latency figure is 729.3 ps, again the mean arrival of axi_clk at SS, now at
106 port registers. The core clock's mean arrival at its 1,672 port
registers is 518.7 ps at SS with a port skew of 11.6 ps, and the flat clock
check of the same run read 573.2 ps largest insertion and 71.0 ps skew at
SS.

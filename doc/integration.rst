.. ============================================================================
.. integration.rst : Ossa-SBU chip integration notes
.. ============================================================================

============================
Ossa-SBU Integration Notes
============================

1 Clocks
========

The unit has one core clock pin, one TAP clock pin and one forwarded clock
output. The chip carries 16 such units, one per attention core, and the core
clock insertion of each is held to one limit so that neighbouring units on the
same spine match. The clocks are listed below.

===========  ==========================  ========  =================================================
Clock        Source                      Period    Notes
===========  ==========================  ========  =================================================
clk          Port clk, southwest corner  833 ps    10 ns in shift and capture
axi_clk      clk divided by 2            1,666 ps  Internal, synchronous to clk, stops in core reset
axi_clk_out  Output port                 1,666 ps  axi_clk forwarded, reference of the AXI master
tck          Port tck                    20 ns     Asynchronous to clk, may be stopped
===========  ==========================  ========  =================================================

The core clock insertion from the clk pin to any register is at most 650 ps,
and the skew at most 120 ps. Setup uncertainty is 25 ps and hold uncertainty
8 ps on all clocks.

The clock enters at the southwest corner. The clock tree measures as in this
table. The flat figures come from the own clock check over both levels with
the flow's parasitics, on the layout of run 58 of the table of runs. The port
figures come from the top's sign-off clocks check of run 59 on the same
layout, over the registers that the port budgets count from.

======================================  ==========  ==========  ==========
Figure (core clock, from the clk pin)   SS          TT          FF
======================================  ==========  ==========  ==========
Largest insertion to a register, flat   563.9 ps    not run     357.1 ps
Skew over all registers, flat           85.6 ps     not run     57.0 ps
Mean arrival, 1,675 port registers      497.1 ps    380.1 ps    313.8 ps
Port skew at those registers            10.9 ps     9.8 ps      9.5 ps
======================================  ==========  ==========  ==========

A unit's registers are clocked 0.50 ns after its clk pin at SS on average,
so the spine must deliver clk to the 16 units with matched arrival at their
pins; the differences between units add to the skew seen by any path
between them. axi_clk's mean arrival at its 106 port registers is 722.3 ps
at SS.

axi_clk changes only on rising edges of clk, and each of its high phases lasts
one full clk period. While rst_n is low axi_clk is held low. After rst_n rises
the first rising edge of axi_clk comes at the third rising edge of clk that
samples rst_n high. Its phase relative to clk is therefore the same after
each reset.
In test mode the divider is bypassed and axi_clk and axi_clk_out follow clk.

2 Resets
========

Each clock domain has a separate active-low reset. Each is asserted
asynchronously and released through a synchronizer after two edges of its
clock, except trst_n, which clears the TAP asynchronously and needs no
synchronizer. The resets and their minimum lengths are listed below.

=========  ===============================  ============================================  ==============
Reset      Clears                           Minimum length                                Reason
=========  ===============================  ============================================  ==============
rst_n      Core, partitions, divider, BIST  8 clk cycles                                  The divider's plain synchronizer must see it
axi_rst_n  AXI slave and its registers      4 axi_clk cycles with rst_n high              One edge for the registers, with margin
axi_rst_n  Same, with rst_n also low        As long as rst_n, plus 4 axi_clk cycles       axi_clk runs only after rst_n is released
trst_n     TAP state, IR, test_mode         1 tck period, or any length with tck stopped  Asynchronous clear
=========  ===============================  ============================================  ==============

The core reset synchronizer asserts at once and releases two edges after rst_n
rises, so the core reset lasts at least 10 cycles. It reaches the partitions
through the boundary register stages, which delay it without shortening it.
The stream and result handshakes are gated by two more synchronizers of
rst_n, one beside the west ports and one beside the east ports, which may
release one cycle apart from the core synchronizer. The readies and res_valid
still rise only after the core release (Interface, section 2). The
divider, however, samples rst_n through two plain flops, which see it only at
clk edges. A short pulse could therefore be missed and leave axi_clk in an unknown
phase. With 8 cycles the divider is held for at least 6 clk cycles, 3 periods
of axi_clk. Because axi_clk stops while rst_n is low, the AXI synchronizer and
registers only see edges after rst_n is released, which is why axi_rst_n must
outlast rst_n.

Release trst_n with tms held at 1, or with tck stopped. The controller then
stays in Test-Logic-Reset even if the release falls close to a tck edge.

In test mode the synchronizers are bypassed and the registers take their resets
straight from rst_n and axi_rst_n, where the scan patterns control them. The
port gating of the readies and res_valid is held open in test mode, so no path
runs from a reset pin to an output. These outputs then follow their registers.

3 Reset of one domain alone
===========================

Each reset can be asserted alone, also in the middle of traffic. The effect of
each is listed below.

=========  =============================================================================
Reset      Effect
=========  =============================================================================
rst_n      Streams and results as given in the Interface document, section 8
rst_n      axi_clk stops and restarts in its fixed phase after the release
rst_n      An AXI transfer in flight stalls with axi_clk and completes after the restart
rst_n      SCALE and SCRATCH keep their values. The RO registers read their reset values
rst_n      A BIST run is abandoned and BIST_STATUS reads 0
axi_rst_n  AXI registers return to their reset values (SCALE 0.125, SCRATCH 0)
axi_rst_n  The slave drops any AXI transfer in flight
axi_rst_n  The core goes on, and the tile in progress keeps the SCALE copy it sampled
trst_n     The TAP enters Test-Logic-Reset with IR = IDCODE and test_mode = 0
trst_n     The core goes on
=========  =============================================================================

row_ready, tile_ready, coord_ready and res_valid fall as soon as rst_n
asserts, between clk edges, and the AXI handshakes as soon as axi_rst_n
asserts. A partner that goes on clocking through the assertion can then see
a handshake that the unit never completed. The stream senders and the result
receiver must therefore be reset by rst_n, or by a reset that asserts no
later, and the AXI master by axi_rst_n (Interface, section 8).

A transfer may be presented in the first cycle after any reset ends. On the
streams and on AXI it is taken in the first cycle in which the unit's ready is
1, which comes a few cycles after the release, so a sender may hold valid
through the release. After trst_n is released the TAP leaves Test-Logic-Reset
at the first rising edge of tck with tms = 0.

4 Power-up
==========

Flops and memories power up in unknown states. Nothing needs to be cleared by
software, because the touched vectors, the ring and queue pointers and the count
of rows in flight are reset by rst_n. A sequence that meets the rules above is listed
below.

#. Power up with rst_n, axi_rst_n and trst_n low. tck may be stopped.
#. Start clk and hold rst_n low for at least 8 cycles.
#. Release rst_n. axi_clk starts in its fixed phase (section 1).
#. Release axi_rst_n at least 4 axi_clk cycles after axi_clk has started.
#. Release trst_n with tms at 1.
#. Write SCALE if the tile needs another value than 0.125, and wait for the
   write response.
#. Send the first tile, its rows and its coordinates. The three streams are
   independent, and rows and coordinates are accepted while the tile loads.

BIST can be run at any point after step 4. It leaves the memories with test
patterns, which the touched vectors and the restart make harmless.

5 AXI4-Lite timing
==================

The AXI4-Lite master is synchronous to axi_clk_out and must be timed against
it, not against clk, because only axi_clk_out shows the divider's phase at the
boundary. The budgets mean the following.

* The master's outputs may change at an axi_clk_out rising edge and must have
  settled at the unit's input pins 830 ps after it.
* The unit's outputs change no earlier than an axi_clk_out rising edge and are
  settled at its pins 836 ps after it (1,666 - 830), which leaves the master
  830 ps to the next edge.

The protocol rules and the register map are in the Interface document,
section 7.

6 Stream timing
===============

The stream budgets of the Interface document, section 11, are measured at the
unit's pins against clk. A row, tile or coordinate input, and res_ready, may
change at a clk edge and must have settled 333 ps after it (375 ps for
res_ready). The result outputs change no earlier than a clk edge and have
settled 458 ps after it (833 - 375).

7 Test access
=============

7.1 TAP
-------

The TAP follows IEEE 1149.1 and has the instructions below. Their codes, data
registers and lengths are given in the Interface document, sections
"Instructions" and "Data registers".

===========  ==============================================================
Instruction  Use
===========  ==============================================================
IDCODE       Reads the identification code, current after a TAP reset
SCAN         Sets test_mode for a scan session (section 8)
BIST_START   Requests a BIST run at each Update-IR
BIST_STATUS  Reads the BIST result word
BYPASS       Selects the one-bit bypass register, as every unlisted code
===========  ==============================================================

tdo is driven 0 outside Shift-IR and Shift-DR rather than left floating,
because the unit has no tri-state output. The unit's TAP can be daisy-chained
with others, tdo to the next tdi, but its tdo must not share a wire with
another output. The TAP has no boundary-scan register.

7.2 Scan chains
---------------

The 32 chains run from scan_in[c] to scan_out[c] on the south edge. In the
final netlist each holds 2,354 to 2,356 scan flops, and none inverts. Chain c
starts and ends in the top and passes through segment c mod 8 of partition
c / 8 (u_part0 to u_part3), with a lockup latch on the way in and on the way
out, each clocked from the branch that launches its bit. Chains 19, 20 and 21
have two more lockup latches, where they pass into the axi_clk branch and
back out of it. The order of every chain is given in the scan chain
definitions of each level.

At the chip the 32 pairs can be wired to the chip's scan channels or to its
compression logic. Because the units are identical, chain c of one unit can
also be joined to chain c of the next, and the joined chains stay balanced.
Such a join needs a lockup latch between the units. scan_out[c] comes from a
flop on the rising edge of clk and scan_in[c] feeds one, and the clock trees
of two units are balanced separately. The scan pins are timed at half the scan
clock period (Interface, section "Port budgets").

7.3 BIST sequence
-----------------

BIST needs no stream traffic. It can be run at any point after step 4 of the
power-up sequence (section 4). A run discards all work in flight, so the
streams should be idle when it starts. A run over AXI4-Lite takes these steps:

#. Write 1 to BIST_CTRL and wait for the write response.
#. Read BIST_STATUS until done is 1, about 18 us later.

A run through the TAP takes these steps:

#. Load BIST_START. Its Update-IR requests the run.
#. Load BIST_STATUS, and repeat Capture-DR and a 32-bit Shift-DR until done
   is 1.
#. Capture and shift once more, and take that word as the result.

The last capture is needed because the TAP samples the word without a
synchronizer (Interface, section "BIST"). After the run the unit waits for a
first tile, as after a core reset. BIST_STATUS keeps the result until the next
run or core reset.

7.4 Reading a failure
---------------------

A BIST_STATUS word with fail = 1 names one failing macro by its number and the
first failing word address in that macro (Interface, section "BIST_STATUS").
The Interface document, section "Macro numbers", maps each number to its
instance in the final netlist. For example, the word 0x0031_2E03 reports macro
46, which is ``u_dq_acc.u_bank2.u_ram`` at the top, at address 49. Only the
lowest failing number is reported, so a run gives no information on other
failing macros.

8 Scan mode
===========

Scan mode is entered by loading the SCAN instruction through the TAP, which sets
test_mode while SCAN is the current instruction. Leave the TAP in
Run-Test/Idle or stop tck, with trst_n high, for the whole scan session. The
TAP is outside the scan chains, and capture cycles do not disturb test_mode. With
test_mode = 1 the divider and the reset synchronizers are bypassed, and all
scanned registers run on clk.

Shift and capture run at 10 ns on the clk pin. scan_en is 1 in shift and 0 in
capture, and it is also the test enable of the clock gates. The macros are not
in the chains.

Scan mode ends when another instruction is loaded or trst_n is asserted.
test_mode switches axi_clk between the divided clock and clk through a mux
that does not suppress glitches, and the flops hold scan data afterwards. Apply
rst_n and axi_rst_n after scan mode, before any functional use or BIST run.

9 Hand-off views
================

9.1 Views
---------

``make views`` collects the views of both levels from the final layout
databases into ``build/views/sbu`` and ``build/views/sbu_part``. It never
starts the layout flow, and it stops on any input that is missing. The views
of each level are listed below, where LEVEL stands for sbu or sbu_part.

=======================  ===================================  ==========  ============================================================
View                     File                                 Scope       Content
=======================  ===================================  ==========  ============================================================
GDS                      ``LEVEL.gds``                        layout      The stream that sign-off reads, with the cells merged in. The top holds the partition's own stream, and the memories stay empty
LEF                      ``LEVEL.lef``                        layout      Abstract with signal pins, VDD and VSS pins, and obstructions
Liberty                  ``LEVEL_slow.lib``                   SS          Port timing of the routed level with its own clock tree
Liberty                  ``LEVEL_fast.lib``                   FF          As above
Liberty                  ``LEVEL_typ.lib``                    TT          As above
Netlist                  ``LEVEL.v``                          all         Final routed netlist without fill cells
SPEF                     ``LEVEL.spef``                       SS, FF, TT  Parasitics extracted from the final wires
SDC                      ``constraints/LEVEL_MODE.sdc``       each mode   Mode files, with the files they source in ``constraints/top`` or ``constraints/part``
Scan chain definitions   ``LEVEL_scan_chains.txt``            shift       Chain order and ports (section 9.3)
Manifest                 ``build/views/manifest.txt``         both        Each file with its view, scope, date, size and SHA-256, and the commit that ran make
=======================  ===================================  ==========  ============================================================

The top's modes are func, bist, tap, shift and capture, and the partition's
func, bist, shift and capture. ASAP7 has one set of extraction rules, so one
SPEF serves every corner, as in sign-off. Each Liberty view is written in a
session of its own corner, from the final database, its SPEF and the layout
SDC of the level without its driving cell, which the model would otherwise
count into every arc.

The register map of BIST, the TAP and AXI4-Lite is not a generated view. It is
given in the Interface document, sections 7 and 9.

The top's LEF has its signal pins on M4 at the west and east edges and on M5
at the south edge, and VDD and VSS on the M9 straps where the bumps land.
Every layer from M1 to M9 is closed by obstructions, except within 2.16 um of
the edge, where the shapes are exact. Each pin's own wire runs on inwards from
the pin as an obstruction of the same width, so the chip must reach the pins
from outside the outline. The partition's LEF is the one that the top's layout
reads.

The mode files source the sign-off command's SDC helper by its installed path
(``/opt/signoff/sdc.tcl``), which provides ``at_mean_arrival``. The helper is
not among the views, so a chip flow without that command must define the
procedure itself.

The macros are the ASAP7 platform's fake SRAMs with typical-only views, so the
timing of the macro paths in these views is an estimate.

9.2 Timing the top in a chip
----------------------------

The top's Liberty holds the clock tree inside its arcs, while the port budgets
of the SDC count from the mean clock arrival at the unit's registers. At the
chip, the registers on the other side of each port must therefore be clocked
at that arrival, which is what the matched insertion on the spine provides.
The arrivals written with the views of the current build (``make views`` on
the layout of run 58 of the table of runs, with the flow's parasitics) are
given in this table.

=======  ===========  ===========  ===========
Clock    SS (ps)      TT (ps)      FF (ps)
=======  ===========  ===========  ===========
clk      463.4        357.5        297.3
axi_clk  691.4        513.6        413.6
tck      27.0         21.7         18.7
=======  ===========  ===========  ===========

The divider is inside the model, which times the AXI registers from its clk
pin. The AXI4-Lite paths must get two clk cycles at the chip, as a multicycle
path of 2 between clk and the AXI master's clock. The model has no arc from
clk to axi_clk_out, so the chip cannot time the forwarded clock from the
Liberty alone. The mean arrival at the AXI registers stands in for it.

9.3 Scan chain definition format
--------------------------------

The scan chain definitions are plain text, one file a level, derived from the
chains that the layout flow traces and checked against the final netlists.
Each scan flop's clock and scan enable are traced back through buffers,
inverters, clock gates and the clock mux to a port of the level, and the
file is not written if a name, cell or trace does not agree. Lines starting
with # are comments. The file starts with the lines below.

============  ============================================
Keyword       Value
============  ============================================
format        ``sbu-scan 1``
design        Module name of the level
chains        Number of chains (32 at the top, 8 in the partition)
scan_enable   Scan enable port
scan_clock    Scan clock port
============  ============================================

Each chain follows as a block from ``chain N`` to ``end`` with the fields
below.

============  ========================================================================
Field         Value
============  ========================================================================
scan_in       Input port of the chain
scan_out      Output port of the chain
length        Number of scan flops, without the lockup latches
lockups       Number of lockup latches
scan_enable   Scan enable port and the level on it that selects shift
clock         Port that clocks every element of the chain
inverting     1 where scan_out gives the inverse of the value shifted in
cells         Start of the element list, one line an element from scan_in onwards
============  ========================================================================

Each element line has the columns below.

========  ==========================================================================
Column    Value
========  ==========================================================================
1         Position from scan_in, from 0
2         ``scan`` for a scan flop, ``lockup`` for a lockup latch
3         Instance name in the netlist, without the escape. Cells inside a partition are named ``u_partN/NAME``
4         Cell
5, 6      Scan input pin and output pin (SI and QN for a flop, D and Q for a latch)
7         Clock at the cell's pin, ``clk`` or ``!clk`` where an odd number of inverters lies between
8         1 where the value at the cell's scan input is the inverse of the value at scan_in
9         The clock mux that the cell's clock passes, ``u_clk_div.u_bypass.u_mux`` on the axi_clk branch, else ``-``
========  ==========================================================================

The scan flops (SDFH) take SI on the rising edge of their clock while SE is
1. The lockup latches (DLLx1) are transparent while their clock is low.
Every scan flop shifts out on QN, so the value inverts at each flop, and
column 8 tells the value expected at each position.

10 Physical integration
=======================

The outline is 555.12 um by 395.28 um at LANES = 4. Inputs enter on the west edge and results
leave on the east edge. AXI4-Lite, TAP, scan and reset pins are on the south
edge, and the clock pin is at the southwest corner. The unit routes signals on
M2 to M7, reaches the cells' pins on M1 through V1, and leaves M8 and M9 to power, which is fed from bumps at 50 um pitch
over the whole outline with VDD and VSS in a checkerboard. The floorplan and its
derivation are in the Specification, section 6.

10.1 Power
----------

The figures below come from the whole sign-off runs 52 (partition) and 59
(top, on the layout of run 58) of the table of runs, at the
sustained workload of the bench at TT, with the memories' power as their
Liberty views and the Specification, section 7.4, state it (an estimate).

=========================  =====================  ==============================
Figure                     sbu_part               sbu (four partitions included)
=========================  =====================  ==============================
Power at the workload      132.7 mW               626.3 mW
Static IR drop, VDD        0.254% (limit 0.3%)    1.975% (limit 2.1%)
Static IR drop, VSS        0.254% (limit 0.3%)    1.878% (limit 2.1%)
=========================  =====================  ==============================

The drops of the two grids add (Specification, section 7.4): at the
workload the unit uses at most 1.975% + 0.254% = 2.23% from a bump to a
cell, against the 2.4% that the 3% limit at 1.25 times the workload leaves
at workload power. Each check assumes ideal supplies at its feed points:
the top's at the footprints of its 44 VDD and 44 VSS bumps on the M9
straps (792 points a rail), the partition's at its M6 supply pins. The chip
must therefore bring VDD and VSS to every bump of the 11 by 8 array at
50 um pitch, VDD and VSS in a checkerboard as the Specification, section
6.4, places them, and deliver about 0.9 A a rail at 0.7 V to one unit at
the workload, some 20 mA a bump on average. The drop of the chip's own
grid and package up to the bumps is not part of these figures.

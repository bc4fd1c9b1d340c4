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

7 TAP
=====

The TAP follows IEEE 1149.1, and its instructions are listed in the Test and
Register Map, section 2. tdo is driven 0 outside the shift states rather than
left floating, because the unit has no tri-state output. Several TAPs on one
scan path therefore need the chip's own TAP selection or an external
multiplexer.

BIST can be run from the TAP. Load BIST_START. Each Update-IR with this code
sends one pulse of one tck period to the BIST engine, which starts a run on the
pulse's rising edge, so a TAP reset never looks like a request. Then load
BIST_STATUS and repeat Capture-DR and Shift-DR until done
is 1. BIST_STATUS is captured from the clk domain without a synchronizer, so a
capture in the cycle in which the run ends may mix old and new bits. Take the
result from two captures in a row that both show done = 1.

8 Scan hand-off
===============

Scan mode is entered by loading the SCAN instruction through the TAP, which sets
test_mode while SCAN is the current instruction. Leave the TAP in
Run-Test/Idle or stop tck, with trst_n high, for the whole scan session. The
TAP is outside the scan chains, and capture cycles do not disturb test_mode. With
test_mode = 1 the divider and the reset synchronizers are bypassed, and all
scanned registers run on clk.

Shift and capture run at 10 ns on the clk pin. scan_en is 1 in shift and 0 in
capture, and it is also the test enable of the clock gates. There are 32
chains from scan_in[c] to scan_out[c]. The macros are not in the chains. The
chain order and lengths are given in the scan chain definitions of each level,
which the layout flow writes after stitching. The architecture of the chains is
in the Test and Register Map, section 4.

Scan mode ends when another instruction is loaded or trst_n is asserted.

9 Hand-off views
================

The views below are handed over for the top and for the partition. Each one
must be built by make from a clean checkout.

======================  ============================================================================
View                    Content
======================  ============================================================================
GDS                     Layout of sbu with the partitions merged, and of sbu_part
LEF                     Abstract of sbu for the chip and of sbu_part for the top
Liberty                 Timing views of sbu and sbu_part at SS and FF
Netlist                 Final routed netlist of each level
SPEF                    Extracted parasitics of each level at SS and FF
SDC                     sbu_func, sbu_bist, sbu_tap, sbu_shift and sbu_capture for the top
SDC                     sbu_part_func, sbu_part_bist, sbu_part_shift and sbu_part_capture
Scan chain definitions  Chain order, scan-in and scan-out of each level
Register map            BIST and TAP registers (Test and Register Map) and AXI registers (Interface)
======================  ============================================================================

The macros are the ASAP7 platform's fake SRAMs with typical-only views, so the
timing of the macro paths in these views is an estimate.

10 Physical integration
=======================

The outline is 555.12 um by 395.28 um at LANES = 4. Inputs enter on the west edge and results
leave on the east edge. AXI4-Lite, TAP, scan and reset pins are on the south
edge, and the clock pin is at the southwest corner. The unit routes signals on
M2 to M7, reaches the cells' pins on M1 through V1, and leaves M8 and M9 to power, which is fed from bumps at 50 um pitch
over the whole outline with VDD and VSS in a checkerboard. The floorplan and its
derivation are in the Specification, section 6.

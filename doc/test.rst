.. ============================================================================
.. test.rst : Ossa-SBU test architecture and register map
.. ============================================================================

===================================
Ossa-SBU Test and Register Map
===================================

1 Test architecture
===================

The unit has full scan with clock gating, 32 balanced chains at the boundary, a
March C- memory BIST on all 48 macros, and an IEEE 1149.1 TAP that selects scan,
starts BIST and reads its result. BIST can also be started and read over
AXI4-Lite. BIST and TAP are written in RTL. All registers outside the TAP are
scan flops, and the clock gates take scan_en as their test enable.

2 TAP
=====

The TAP controller, its instructions, its data registers and the IDCODE value
are given in the Interface document, sections 9.1 to 9.4. The SCAN
instruction sets test_mode for scan (section 4), and BIST_START and
BIST_STATUS start a BIST run and read its result (section 3.5).

3 BIST
======

3.1 Engines
-----------

Each partition has an engine for its 10 macros, and the top has one for
its 8 macros. The top engine starts the four partition engines with its own
run, through the partition boundary registers, and collects their results.
Because the top macros lie along the whole strip, the top engine compares the
read data at each macro and sends only a mismatch flag back to the engine.

A run is requested by writing BIST_CTRL over AXI4-Lite or by the BIST_START
instruction. The AXI request is a pulse on axi_clk. The TAP request is a pulse
of one tck period, synchronized to clk, and only its rising edge counts. A
request that is already high when the core reset is released does not start a
run, and a request while a run is in progress is ignored. A partition counts
as finished only after its done flag has been seen low in the run, because
the flag is held from the last run and arrives through boundary registers.
While the run lasts, bist_en holds the memory collars on their BIST ports. Its
effect on the streams is given in the Interface document, section 9.5. BIST
runs at 1.2 GHz in the bist mode.

3.2 Macro numbers
-----------------

Each engine numbers its macros locally, and BIST_STATUS names a failing macro
by a global number from 0 to 47. The local and global number, instance and
cell of every macro are listed in the Interface document, section 9.6.

3.3 Algorithm
-------------

Each engine tests its macros one after another in ascending local number. Each
macro gets March C- with a solid background and then March C- with a
checkerboard background, one operation per cycle. The elements of March C- are
listed below, where 0 stands for the background word and 1 for its complement.

=======  =====  ==========
Element  Order  Operations
=======  =====  ==========
M0       up     w0
M1       up     r0, w1
M2       up     r1, w0
M3       down   r0, w1
M4       down   r1, w0
M5       up     r0
=======  =====  ==========

The solid background is the all-zeros word. In the checkerboard background bit
b of the word at address a is (b + a) mod 2, so neighbouring bits of a word and
the same bit of neighbouring words hold opposite values. A two-port register
file is tested through its read and write ports at one address.

3.4 Run length
--------------

March C- takes 10 operations per word. A macro of n words therefore takes 20n
cycles with both backgrounds. A partition engine covers 256 + 256 + 4 x 64 + 4 x 64 =
1,024 words in 20,480 cycles. The top engine covers 256 + 256 + 64 + 256 +
4 x 64 = 1,088 words in 21,760 cycles, which sets the length of a run. The
length measured at the ports, with the cycles that the start and the collection
of the partition results add, is given in the Interface document, section 9.5.

3.5 Registers
-------------

The BIST_CTRL and BIST_STATUS registers are given in the Interface document,
sections 7.6 and 7.7. The TAP reads the same BIST_STATUS word with the
instruction of that name (section 9.2), and the sequences that start a run and
read its result are given in section 9.5.

Each partition reports its result to the top engine on the ports bist_done,
bist_fail, bist_fail_macro and bist_fail_addr (Interface document,
section 10.2).

4 Scan architecture
===================

There are 32 chains at the boundary. Chain c starts at scan_in[c], runs
through a segment of top flops, then through segment c mod 8 of partition
c / 8 (from its scan_in[c mod 8] to its scan_out[c mod 8]), then through a
second segment of top flops, and ends at scan_out[c]. The top's flops are
split evenly over the 32 chains, and each chain's share is divided between its
two top segments. A partition's flops are split evenly over its 8 segments.

With N_top scan flops at the top and N_part in a partition, each chain holds
N_top / 32 + N_part / 8 flops, rounded. The two rounded splits make chains
differ by at most 2 flops, which is within the 2% limit for any chain of 100
flops or more. The final netlists have 15,061 scan flops at the top and 15,079
in each partition, so a chain holds about 2,355 flops and the difference is
below 0.1%.

A lockup latch stands wherever a chain crosses a partition boundary, into and
out of the partition, and wherever it passes between the clk and axi_clk
branches. Each latch is clocked from the branch of the register that launches
its bit: the latch into a partition from the leaf of the last top register
before it, the latch out of a partition from the leaf that drives the
partition's clock pin, and a latch between branches from the branch that the
chain leaves. The latch opens half a period after the launching edge, so shift
stays safe at the fast corner whatever the insertion of the capturing branch.
Each latch into a partition stands beside the register that launches its bit,
which is the top register nearest the partition's scan input, and a
partition's 8 exit latches stand together by its clock pin, so that no latch
lengthens the wire of the clock leaf that it hangs on.
In test mode the divider is bypassed and axi_clk carries clk, but the two
branches have different insertion delays. The scan inputs are timed against
the mean clk arrival, so a chain with registers on the axi_clk branch starts at
the clk register nearest its scan input and enters the axi_clk branch through
a latch. In the final netlist every chain has the two boundary latches, and
chains 19, 20 and 21 have two more, into the axi_clk branch and back out of
it, 70 latches in all, each on its launching leaf. Each partition scan input
comes from an AND gate that scan_en opens (make check-lockup-clocks checks
both).
The chains are ordered by placement and stitched by the layout flow, and
scan_out is tied to 0 in the RTL. The TAP and the macros are outside the
chains.

Shift runs with test_mode = 1 and scan_en = 1, and capture with test_mode = 1 and
scan_en = 0, both with clk at 10 ns. In test mode the reset synchronizers are
bypassed, and the patterns control the resets from rst_n and axi_rst_n.

5 Fault coverage of March C-
============================

The fault models below are those of the lecture notes *Fault Modeling* by
K.T. Tim Cheng (version 1.0), applied to the cells of a memory. A stuck-at
cell follows the single stuck-at model (section "Single Stuck-At Faults"). A
transition fault is a cell that cannot make a rising or a falling transition,
tested like the gate transition fault by a write that creates the transition
and a read that observes it (section "Transition Faults & Small Gate-Delay
Faults"). A coupling fault between adjacent cells follows the bridging model, in
which a short between adjacent lines gives them an AND or an OR of their values
(section "Bridging Faults"). The notes list memory faults among the models in
current practice (section "Summary: Fault Modeling").

The coverage of the two passes is listed below. Inter-word means between cells
of different words, and intra-word between two bits of one word.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 40

   * - Fault class
     - Solid
     - Checkerboard
     - Reason
   * - Stuck-at cell, bit line or data bit
     - Detected
     - Detected
     - Every cell is read as 0 (M1, M3, M5) and as 1 (M2, M4).
   * - Transition fault, rising or falling
     - Detected
     - Detected
     - M1 and M3 write each cell from 0 to 1 and M2 and M4 read it, M2 and M4
       write it back to 0 and M3 and M5 read it.
   * - Address decoder faults
     - Detected
     - Detected
     - No cell, several cells or a wrong cell for an address are found by the
       ascending and descending read-then-write elements.
   * - Inter-word coupling (inversion, idempotent, state), unlinked
     - Detected
     - Detected
     - Every ordered pair of words sees the aggressor's transitions and states
       in both orders of address.
   * - Intra-word state coupling, bits of opposite parity, including every
       pair of neighbouring bits
     - Equal states
     - Opposite states
     - Solid holds the two bits equal and the checkerboard holds them opposite,
       so the two passes together apply all four states to the pair.
   * - Intra-word state coupling, bits of the same parity
     - Equal states
     - Equal states
     - The two bits never hold opposite values. Not covered for the states
       (0, 1) and (1, 0).
   * - Intra-word inversion and idempotent coupling
     - Not guaranteed
     - Not guaranteed
     - Aggressor and victim are written in the same operation, so the victim's
       own write can mask the effect.
   * - Linked coupling faults, data retention, read disturb, stuck-open cells
     - Not targeted
     - Not targeted
     - March C- has no delay element and no repeated read, and it assumes
       unlinked faults.
   * - Two-port interaction in the register files
     - Not targeted
     - Not targeted
     - Only one port operates in a cycle. A read and a write in the same cycle
       are not applied.

Adjacent-cell coupling is therefore covered between neighbouring words for
unlinked faults and between neighbouring bits of a word for state coupling only. Which bits of
a word are physical neighbours depends on the macro's column arrangement, which
the fake SRAM views do not give, so the intra-word coverage is stated for
neighbouring bit positions.

6 Fault injection
=================

The testbench models of the four macro types read one fault plusarg,
``+fault=M,A,B[,V]``, with the global macro number M (decimal, 0 to 47), the
address A, the bit B and an optional value V (default 1). That bit of that word
then reads V whatever was written, which is a stuck-at fault. A model finds its
own global number from its instance path, because the four partitions are
identical. A model used in a testbench of the partition alone takes p = 0.

BIST must pass clean memories and must report a corrupted one by macro and
address, on the RTL and on the final netlist. The testbench therefore corrupts
one macro of each type in a partition and at the top, seven cases in all:
fakeram_256x128, fakeram7_64x256 and fakeregfile_64x64 in a partition, and
those three and fakeram_256x64 at the top. After the run each reads the
whole BIST_STATUS word over AXI4-Lite and through the TAP, and both must equal
done and fail set with exactly that global macro and address and every
reserved bit 0. Only stuck-at faults are injected,
so the other fault classes of section 5 rest on the properties of the
algorithm, not on simulation.

7 BIST on the final netlist
===========================

``make check-bist-netlist`` simulates the final top netlist with the final
partition netlist, in four states at zero delay with the macro models of
section 6, one run at a time. Every run starts BIST once and reads the result.
The 50 runs are listed below.

==========  =============================  ==========================================================
Run         Start                          Memories
==========  =============================  ==========================================================
clean_axi   BIST_CTRL over AXI4-Lite       Clean
clean_tap   BIST_START instruction         Clean
macro_M     AXI for even M, TAP for odd M  One stuck bit in macro M (0 to 47), at address 0, the last
                                           address or an inner one, stuck at 0 or 1
==========  =============================  ==========================================================

The macro runs therefore corrupt every macro listed in the Interface document,
section 9.6, which includes each cell type at each level. The bench resets the
core twice, the second time with the AXI side already out of reset, so that no
BIST flag is left at X. It then starts BIST and polls BIST_STATUS on the
interface that started it, and finally reads the result over both interfaces.
A run passes only if every condition below holds.

================  ==============================================================================
Item              Condition
================  ==============================================================================
Simulation        Exit status 0 on the last line of the log, no bench error
axi_clk_out       32 clk cycles in 16 periods
Before the start  BIST_STATUS reads 0 over AXI and over the TAP, and tile_ready is 1
Start             tile_ready falls 0 to 12 clk cycles after the request
During the run    The first poll is not done. Every poll that is not done finds row_ready,
                  tile_ready and coord_ready at 0, STATUS bit 2 at 1 and BIST_STATUS at 0
Run length        tile_ready stays low for 21,760 to 22,400 clk cycles
Result            The same BIST_STATUS over AXI and the TAP, done set, reserved bits 0, and STATUS
                  bit 2 clear afterwards
Clean run         fail, macro and address 0, and no model reports a fault
Macro run         fail set, and macro and address equal to the planted fault, which exactly one
                  model reports
================  ==============================================================================

The AXI request counts from the clk cycle in which the bench sees the write
accepted, and the TAP request from the falling edge of tck in Update-IR. The
lower bound of the run length is the top engine's 21,760 cycles (section 3.4),
and the upper one allows 640 cycles of element pipeline. The check then
requires, among the passing runs, a clean run started over each interface and
a corrupted macro of each cell type at each level, three types in a partition
and four at the top. Its report gives each run's verdict with the macro's
number, cell type and level and the address that BIST_STATUS names.

The check is seen to fail on the bad inputs listed below. A case passes only
if the check fails with every line of its ``expect.txt``.

=================================  ======================================  ==============================
Target                             Bad input                               Failure
=================================  ======================================  ==============================
``check-bist-netlist-case``        Partition bist_fail tied low            A partition macro unreported
``check-bist-netlist-ready-case``  Top tile_ready tied high                 A stream ready while BIST runs
``check-bist-netlist-log-case``    Copies of the check's logs, one defect  Each condition above, and both
                                   each, and clean_tap and macro_43 left   coverage items
                                   out of the run list
=================================  ======================================  ==============================

Scan shift through every chain of the same netlists is checked by
``check-scan-shift-part`` and ``check-scan-shift-top``, and ``check-gatesim``
runs these with the BIST check and the four-state run.

.. ============================================================================
.. spec.rst : Ossa-SBU design specification
.. ============================================================================

========================
Ossa-SBU Specification
========================

1 Design
========

Ossa-SBU is the sparse-attention backward-score unit of an attention core. For
each coordinate (row i, key j) of a sparse pattern it recomputes the score and
the probability of the forward pass and accumulates the key gradient dK[j] and
the query gradient dQ[i]. The head dimension d is 64. Inputs are BF16 and all
sums are FP32. The unit is built in ASAP7 for a 1.2 GHz core clock (833 ps).

The unit is one top level, ``sbu``, and four identical hardened partitions,
``sbu_part``, instantiated as ``u_part0`` to ``u_part3``. A key tile holds 128
keys. Partition p holds key stripe p, which is keys 32p to 32p + 31 of the
current tile. The top receives the streams, computes each row's dot product
D[i], broadcasts the row to the partitions, steers each coordinate to the
partition of its stripe, and sums the four query-gradient partials. The unit
has 48 SRAM macros.

Each partition has LANES lanes. All units are written for LANES = 8 and
LANES = 4, and the value is set in the common package alone. LANES is 4 in
the design as built, because trial synthesis of the partition gave 114,040
cells at LANES = 8 and 79,841 at LANES = 4 against the 70,000 planned. A slot,
the time that a partition spends on one coordinate, is S = 64 / LANES cycles,
which is 16 cycles at LANES = 4 and 8 cycles at LANES = 8.

The sizes at synthesis are compared with the plan in the table below. Cells
are standard cells without the memories, and the top's count holds no
partition logic.

=========  ========  =====================
Level      Planned   Synthesis, LANES = 4
=========  ========  =====================
sbu_part   70,000    79,841
sbu        30,000    71,802
=========  ========  =====================

The top is more than twice its plan. Most of the excess is the four-input FP32
sum of the partials, the D dot product and the flop ring buffers of the stream
inputs and the result stream, with the broadcast and partial bus stages that
the floorplan requires (section 7.1).

The top contains the units below.

==========  ===================================================================
Unit        Function
==========  ===================================================================
row_in      Row stream receive, ring writes of q and do, D, lse and D writes
tile_in     Tile stream receive, K and V beats over the broadcast bus
coord_in    Coordinate stream into the coordinate memory
slot_sched  Per-partition queues, slot grid, row register, tile switch
bcast       Four register stages of the broadcast and coordinate buses
dq_acc      Partial bus stages, four-input FP32 sum, 32-row accumulators
res_out     Result FIFO, 2-entry output stage, records and counters
axi_regs    AXI4-Lite slave and registers, on axi_clk
tap         IEEE 1149.1 TAP controller and its data registers
bist_top    March engine for the 8 top macros, control of the partition engines
clk_div     Divide-by-2 of clk with test bypass, forwarded on axi_clk_out
rst_sync    Core and AXI reset synchronizers, one port-gating copy per side
==========  ===================================================================

Each partition contains the units below.

===========  ==========================================================
Unit         Function
===========  ==========================================================
bc_in        Input registers of the partition ports and the delay lines
kv_store     Key and value memories, tile load
score        Two LANES-wide BF16 dot products with FP32 tree sums
grad_scalar  s, p and ds, once per slot
dk_update    Key-gradient read-modify-write loop and touched vector
dq_partial   Query-gradient partial files and their drain
pq_out       Output registers for partial and dK words
bist_part    March engine for the 10 partition macros
===========  ==========================================================

SRAMs, clock gates, clock muxes and synchronizers are instantiated only through
wrappers.

2 Arithmetic
============

The arithmetic is bit exact. The reference model and the RTL must agree on
each bit of each result, and this section fixes the rounding, the order of
the sums, the handling of special values and the exponential.

2.1 Formats and special values
------------------------------

BF16 has 1 sign bit, 8 exponent bits and 7 fraction bits. FP32 is IEEE binary32.
Every operation rounds to nearest, ties to even. The rules below hold for all
floating-point operations of the unit.

* A denormal input (exponent field 0, fraction not zero) is taken as a zero of
  the same sign.
* A result whose magnitude after rounding is below 2^-126 becomes a zero of the
  result's sign. Rounding is done as if the exponent range were unbounded
  below, and the flush is applied afterwards.
* Overflow after rounding gives an infinity of the result's sign.
* A NaN input, inf - inf and 0 * inf give the canonical NaN 0x7FC00000.
* x + (-x) is +0 for finite non-zero x. (+0) + (-0) is +0 and (-0) + (-0) is -0.
* The sign of a product is the XOR of the signs, also when the product is zero.

2.2 Operations
--------------

The unit uses the operations below.

===============  =======================================================================================
Operation        Definition
===============  =======================================================================================
bf16_to_fp32(b)  Exact, by appending 16 zero bits, with denormals taken as zero
prod_bf16(a, b)  Exact product of two BF16 values as FP32, equal to fp32_mul(bf16_to_fp32(a), bf16_to_fp32(b))
fp32_add(a, b)   Correctly rounded sum
fp32_sub(a, b)   fp32_add(a, b with its sign bit inverted), with NaN canonical
fp32_mul(a, b)   Correctly rounded product
dot64(a, b)      Tree sum of 64 BF16 products, defined below
pexp(x)          exp(x) through a power of two, defined below
===============  =======================================================================================

dot64(a, b) forms the 64 exact products p[e] = prod_bf16(a[e], b[e]) and adds
them in a balanced binary tree in index order. Level 1 forms p[0] + p[1],
p[2] + p[3] and so on, level 2 adds adjacent level-1 sums, and there are 6
levels. Each add is fp32_add. A 128-bit word carries 8 elements. Levels 1
to 3 fall inside a word, and levels 4 to 6 combine the word sums s0 to s7 as
((s0 + s1) + (s2 + s3)) + ((s4 + s5) + (s6 + s7)). The order is the same at
LANES = 4.

2.3 Exponential
---------------

pexp(x) computes exp(x) as 2^y with y = x * log2(e). The steps are listed below
in order, and the first one that returns ends the computation.

#. If x is NaN, return 0x7FC00000.
#. y = fp32_mul(x, 0x3FB8AA3B).
#. If y is NaN, return 0x7FC00000. If y is +inf, return +inf. If y is -inf,
   return +0.
#. If y >= 128.0, return +inf. If y < -126.0, return +0.
#. Y = y * 65536 rounded to an integer, ties to even. The product is exact and
   Y is a signed integer with abs(Y) < 2^24.
#. n = Y >> 16 (arithmetic shift, which gives the floor), r = Y & 0xFFFF,
   i = r >> 10 (0 to 63) and t = r & 0x3FF.
#. m = T[i] + (((T[i+1] - T[i]) * t) >> 10), in integers with a truncating
   shift.
#. E = n + 127. If E <= 0, return +0. If E >= 255, return +inf.
#. Return the FP32 value with sign 0, exponent field E and fraction m - 2^23.

The table T has 65 entries, T[i] = round(2^(i/64) * 2^23) for i = 0 to 64,
computed in double precision. T[0] is 2^23 and T[64] is 2^24. Because t is at
most 1023, m stays below 2^24 and the fraction fits in 23 bits. The RTL takes T
from a package that a committed generator writes. Against exp(x) the relative
error is within 5e-5 in the normal range.

2.4 Per row and per coordinate
------------------------------

For each row the top computes D = dot64(o, do). For each coordinate (row i,
key j) the partition that holds key j computes the values below, in this order.

=====  ====================  ================================
Value  Computation           Meaning
=====  ====================  ================================
dqk    dot64(q[i], k[j])     Query-key dot product
s      fp32_mul(scale, dqk)  Scaled score
x      fp32_sub(s, lse[i])   Score less the log-sum-exp
p      pexp(x)               Probability
dp     dot64(do[i], v[j])    Output-gradient-by-value product
u      fp32_sub(dp, D[i])    Centred probability gradient
w      fp32_mul(p, u)        Score gradient before the scale
ds     fp32_mul(w, scale)    Gradient of the unscaled q.k
=====  ====================  ================================

The score scale appears twice. Because s = scale * (q . k), the gradient with
respect to q . k is scale * p * (dp - D), and this is the ds that both
gradients use. With the rounding order of the table, ds is
((p * (dp - D)) * scale) with three roundings.

For each element e from 0 to 63 the coordinate then updates the two
accumulators below.

* dK[j][e] = fp32_add(dK[j][e], fp32_mul(ds, bf16_to_fp32(q[i][e])))
* dQp[i][e] = fp32_add(dQp[i][e], fp32_mul(ds, bf16_to_fp32(k[j][e])))

Each dK[j] of a tile starts at +0.0, and so does each partial dQp[i] in each
partition. A partition with no coordinate in a row therefore contributes +0.0.
Coordinates are applied in arrival order, which within a partition is also slot
order. A key that a row lists twice is applied twice.

At the end of a row the top forms, for each element,
dQ[i][e] = fp32_add(fp32_add(P0, P1), fp32_add(P2, P3)), where Pp is the partial
of partition p.

2.5 Rows over several tiles
---------------------------

Each dQ record is the contribution of one tile. A row that has coordinates in
several tiles is sent once for each tile and gives one dQ record for each. The
receiver adds the records of a row over the tiles in FP32. Each row that is
sent gives one dQ record for its tile, all zeros if the row has no
coordinate in that tile.

3 Operation
===========

A key tile is loaded once and then swept by a long sequence of query rows, so
dK stays in the partitions for the whole sweep. Rows, tiles and coordinates
arrive on separate streams, whose formats are given in the Interface document,
sections 3 to 5.

3.1 Start and tile load
-----------------------

After reset the unit waits for a tile. Its 1,024 beats go to the partitions over
the broadcast bus, at most one beat per cycle. Beats alternate over the four
stripes, so each partition memory is written at most one beat (two 128-bit
words) every 4 cycles, which a single-port memory can take. Rows and
coordinates are accepted during the load. When the tile is complete the top
pulses bc_tile, which clears the touched vectors, samples SCALE, and starts
slot issue. No dK is sent for the state before the first tile.

3.2 Rows and the ring
---------------------

Rows enter a ring of 32 rows at the top. q and do are held in two single-port
256x128 memories, with word w of ring entry r at address 8r + w. lse and D are
held in the two-port 64x64 file at address r, lse in bits 31:0 and D in bits
63:32. row_in computes D as the row arrives and writes it with lse. The D
products take LANES elements a cycle, so row_in uses a do beat only every
8 / LANES cycles, behind a 2-beat input FIFO. At LANES = 4 a row therefore
occupies the row stream for at least 20 cycles (4 q beats, 8 do beats 2
cycles apart and the lse beat).

A row's first slot reads its 8 q words and 8 do words from the ring and also
captures them in a 2,048-bit row register (16 words of 128 bits) with lse and D.
The row's later slots broadcast from the register. A ring entry is freed when
its row's first slot has read it. Ring reads have priority over ring writes.
Word w of q is written together with word w of do, so the ring memories are
read 8 cycles and written 8 cycles per row. At LANES = 8 row_in stalls its
writes while a first slot reads, and rows that need only one slot run at one
row per two or three slots. At LANES = 4 a first slot reads a word every second cycle
and leaves the odd cycles to row_in.

3.3 Coordinates and queues
--------------------------

Coordinates arrive in row order. The last beat of each row carries row_end and
the last beat of each tile carries tile_end. They pass through the 256-entry
coordinate memory, a single-port 256x64 memory used as a FIFO, into one queue of
flops per partition. Reads into the queues have priority over writes from the
stream. When the FIFO is empty and the queues have room, beats bypass the
memory. Each partition queue has 16 entries, and reads into the queues stop
while any queue holds more than 13, which leaves room for the reads in flight.
A row of the sustained workload queues 7 coordinates in each stripe, so every
queue takes those of the running row and all of the next row's in any key
order, and the next row finds its coordinates in the queues. The FIFO holds 8
such rows (32 coordinates a row). The first
coordinate of each stripe travels in a row summary instead, which is written
after the row's last beat. A row's first slot waits for its summary, so the
rest of the row must fit in the FIFO and the queues. A row must therefore
carry at most 256 coordinates.

3.4 Slots
---------

The top issues slots on a fixed grid of S cycles. Every S cycles it issues one
slot, with or without work. A slot belongs to one row and gives each partition
at most one coordinate of that row. All four partitions work on the same row in
the same slot.

Row i takes N_i slots, where N_i is the largest number of its coordinates in any
one stripe, and 1 if the row has none. Partition p gets its n-th coordinate of
the row (in arrival order) in slot n and idles in the row's later slots. The
first and the last slot of a row are flagged. Each slot also tells each
partition whether it has any coordinate in the row (cd_any).

A row's first slot may start when the row is complete in the ring and each
partition queue holds its entry for that slot, with a flag that tells whether it
is the partition's last in the row. When no row is ready, an empty slot is
issued, and the grid never shifts. The grid is what keeps the key-gradient banks
free of conflicts (section 3.6).

In each cycle of a slot the top broadcasts 256 bits to all partitions, one
128-bit q word and one 128-bit do word of the row, together with lse, D and the
slot's flags. At LANES = 4 each word is held for two cycles, elements 0 to 3 of
the word being used in the even cycle and elements 4 to 7 in the odd one. At
LANES = 8 word c goes out in cycle c.

A row is in flight from its first slot until its dQ record has left the result
stream. At most 32 rows are in flight, which is what the dQ accumulators hold.
When 32 rows are in flight the top issues empty slots. A stalled result stream
therefore stops slot issue only after 32 rows.

Peak throughput is one coordinate per partition per slot, which is 4 / S
coordinates per cycle for the unit. This is 0.25 at LANES = 4 and 0.5 at
LANES = 8.

3.5 Partition pipeline
----------------------

Phase 1 of a slot reads the eight 128-bit words of k[j] and v[j] in the slot's
cycles and forms both dot products, and grad_scalar forms s, p and ds. Phase 2
starts a fixed number of cycles later and applies ds to LANES elements per
cycle. The offset follows from the arithmetic latencies of the common package,
and the RTL derives it from them. The latencies as built are listed below.

===========================  =======
Operation                    Latency
===========================  =======
BF16 product                 1
FP32 add                     2
FP32 by BF16 multiply        2
FP32 multiply                3
pexp                         5
===========================  =======

The offset is 48 cycles after the input registers at LANES = 4, made up as
below.

* 3 cycles for the tile memory read (address register, macro, read register)
* 15 cycles until the last word of the slot is read
* 13 cycles for its product and the six adder levels of the tree
* 16 cycles for the scalar chain (three multiplies of 3 cycles, one
  subtraction of 2 and pexp of 5)
* 1 cycle until the first product ds * q[i] leaves its multiplier

At LANES = 8 the words take 7 cycles instead of 15 and the offset is 40 cycles.
The q and k words that phase 2 needs travel in delay lines, so neither the
broadcast nor the K memory is read twice. At LANES = 4 the lines hold 48 stages
of q and 45 of k at 64 bits, 5,952 flops per partition. At LANES = 8 they hold
40 and 37 stages at 128 bits, 9,856 flops.

3.6 Key-gradient loop
---------------------

Key-gradient word w (0 to 7, elements 8w to 8w + 7) of local key j lives in bank
w mod 4 at address 2j + w / 4. The banks are single-port 64x256 memories. Phase
2 reads word w in cycle w of its slot window and writes it back L cycles later.
L = 6 at LANES = 8. At LANES = 4 word w is read in cycle 2w and written in cycle
2w + 7, which is L = 7.

Two rules follow from the grid. L is at most 7, so a coordinate on the same key
in the next slot reads word w in cycle S + w, after the write, and gets the
updated word with no stall and no bypass. At LANES = 8, L must not be a
multiple of 4. Because S = 8 is a multiple of 4 and each slot reads its words
in order, the read in any cycle t goes to bank t mod 4. The write in cycle t is
of word t - L and goes to bank (t - L) mod 4, which is the read's bank only when
L is a multiple of 4. With L = 6 the write is always two banks away from the
read. A slot that started 2 cycles off the grid would move its reads by two
banks onto the writes, which is why an idle slot is issued empty rather than
skipped. At LANES = 4 reads fall in even cycles and writes in odd cycles of the
grid (S = 16), and no bank sees both.

The loop budget at LANES = 8 is shown below, counted in clock edges after the
edge at which the bank takes the read address.

====  ===============================================  =====================
Edge  Step                                             Budget
====  ===============================================  =====================
+1    Macro access, bank select, untouched-key select  218 ps + 10% = 240 ps
+2    FP32 add, first stage                            FP_ADD_LAT = 2
+3    FP32 add, second stage, registered sum
+4    Route stage towards the bank
+5    Write-data register at the bank pins
+6    The bank takes the write                         L = 6
====  ===============================================  =====================

The macro's read data appears 218 ps after the clock. The 10% derate stands in
for a slow-corner view, which the kit does not provide, so the access budget is
an estimate. It leaves 833 - 240 - 25 - 30 = 538 ps for the bank select, the
select of +0.0 for an untouched key and the route to the read register, after
25 ps of setup uncertainty and about 30 ps of setup. The product ds * q[i] does
not depend on the read and is formed ahead of the add, outside the loop. The
two route stages would also take a three-cycle add at the same L. At LANES = 4
the loop has one more cycle because the two halves of a word are added in
successive cycles.

Each partition keeps a 32-bit touched vector, one bit per local key, cleared at
reset and at each bc_tile. A key's bit is set with its first update in the
tile. A key that is not yet touched reads as +0.0 in phase 2 and in the dK
readout, so nothing that reset, BIST or an aborted tile left in the banks is
ever added.

3.7 Query-gradient partials
---------------------------

The partial of the current row lives in four two-port 64x64 files. File f holds
elements 8w + 2f (bits 31:0) and 8w + 2f + 1 (bits 63:32) of word w at address
8 * row_tag + w, where row_tag is the row sequence number mod 8. The files hold
8 rows, which covers the rows between phase 1 and phase 2. Phase 2 runs 48
cycles (3 slots) behind phase 1 at LANES = 4 and 40 cycles (5 slots) at
LANES = 8, so at most 6 rows lie between them and a tag is never reused while
its row is in the pipeline. Phase 2 reads, adds and writes the partial with the same L as dK.
In a row's first slot the addend is +0.0 and nothing is read.

In the last slot of a row each partition sends its final partial to the top
instead of writing it back, words 0 to 7 in order, at the same cycles in all
four partitions. A partition that is idle in that slot but had coordinates in
the row reads its partial through the free read port and sends it in the same
cycles. A partition with no coordinate in the row sends +0.0 words. The top
forms the four-input sum of section 2.4 at the lane rate. At LANES = 4 a
partial word arrives at most every second cycle, and 12 adders (three per lane)
add its low half in one cycle and its high half in the next. The partial bus
stages are given in section 7.1. The row's dQ is written into the
accumulators, four single-port 64x256 banks that hold 32 rows, word w of
accumulator row r in bank w mod 4 at address 2r + w / 4. The record then waits
for the result stream, 8 beats a row.

3.8 Tile switch
---------------

After the last slot of the row that carries tile_end the top stops issuing
slots. It waits until every dQ record of the tile has left the result stream,
then drains for max(8, S) more cycles (16 at LANES = 4) so that the last dK
writes are done. It then runs two transfers at once: the dK readout, 1,024
reads at most one per cycle, and the K and V load of the next tile, one tile
beat per cycle at most as beats arrive.

The dK words are buffered in the dQ accumulator banks, which are empty once
the last dQ record has left. A key's 8 words fill one accumulator row in the
layout of section 3.7. The readout is paced by 256 credits, one per word of
the banks, so the partitions are read at full rate even against a stalled
result stream. A credit returns when its word has been read out of the banks
into the result FIFO. The result stream is fed from a 4-entry FIFO through a
2-entry output stage, so res_ready drives only the stage's control flops.

When the next tile's 1,024 beats have been taken in and the last dK word has
been read from the accumulator banks into the result FIFO, the top pulses
bc_tile and starts the next tile's rows with the grid restarted from cycle 0. The row number within the
tile restarts at 0, and SCALE is sampled again. The last tile's dK is read out
without waiting for a next tile.

A switch costs at least the 1,024 dK beats on the result stream. With the drain
and the last row's pipeline it costs about 1,100 cycles (estimate).

3.9 Sustained throughput
------------------------

The sustained workload is block-sparse and balanced over the stripes. Each row
hits 8 keys in each stripe, and each block of 16 consecutive rows hits the same
keys. It runs two tiles of 256 rows. The rate is the number of coordinates
retired divided by the cycles from the first beat accepted on any input stream
to the last beat of the last row's dQ record. A coordinate is retired when its
row's dQ record has left. The first tile load and one switch are inside this
window. The testbench's workload run reports the rate as coord_rate, and
sign-off reads it as bench_coord_rate.

At LANES = 4 each row takes 8 slots of 16 cycles. The estimate is shown below.

================================  ============  ===========
Item                              Cycles        Coordinates
================================  ============  ===========
512 rows of 8 slots of 16 cycles  65,536        16,384
First tile load                   1,024
Tile switch (estimate)            about 1,100
Total                             about 67,660  16,384
================================  ============  ===========

This gives 16,384 / 67,660 = 0.242 coordinates per cycle against 0.225, which
is 90% of the 4-lane peak of 0.25. At LANES = 8 the same arithmetic gives
16,384 / 34,900 = 0.469 against 0.45, 90% of the peak of 0.5. A tile of R rows
of this pattern reaches 0.45 on its own only if 32R / (64R + 1,100) >= 0.45,
that is R >= 155.

The order of a row's keys does not change its slot count, because each stripe
queue holds the running row's queued coordinates and all of the next row's
(section 3.3). The testbench runs the workload with each row's keys
interleaved over the stripes (case workload) and in ascending key order (case
workload_sorted). Both orders measured 0.2417 at LANES = 4 in the sign-off
bench of runs 43 and 44 and 0.4682 at LANES = 8 (make check-rate-lanes8).

4 Memories
==========

The unit has 48 macros, 40 in the partitions and 8 at the top. They are the
ASAP7 platform's fake SRAMs, whose views are typical only, so all figures that
rest on them (access time, area, power) are estimates. The macros are listed
below with the size that each use needs.

===========================  =========  =================  =====  =====================================
Memory                       Level      Cell               Count  Need
===========================  =========  =================  =====  =====================================
Key tile, value tile         partition  fakeram_256x128    2      32 keys x 8 words of 128 bits each
Key-gradient banks           partition  fakeram7_64x256    4      32 keys x 8 words of 256 bits
Query-gradient partials      partition  fakeregfile_64x64  4      8 rows x 64 FP32 elements
Query and output-gradient    top        fakeram_256x128    2      32 rows x 8 words of 128 bits each
Log-sum-exp and row dot      top        fakeregfile_64x64  1      32 rows x (lse, D), addresses 0 to 31
Coordinates                  top        fakeram_256x64     1      256 coordinate beats
Query-gradient accumulators  top        fakeram7_64x256    4      32 rows x 8 words of 256 bits
===========================  =========  =================  =====  =====================================

A partition holds 2 x 32,768 + 4 x 16,384 + 4 x 4,096 = 147,456 bits and the
top holds 2 x 32,768 + 4,096 + 16,384 + 4 x 16,384 = 151,552 bits, 741,376 bits
in all. The kit's models are not used, because two of the four types ship none
and the others combine each write with the old contents by OR. The project
models each type in its testbench. Read data is 218 ps after the clock edge and
is registered in the next cycle. A single-port macro does not get a read and a
write in one cycle.

5 Clocks, resets and modes
==========================

The clocks are listed below. Their names are those used in the constraints.

===========  ====================================  =====================  ==============================
Clock        Source                                Period                 Use
===========  ====================================  =====================  ==============================
clk          Port clk, southwest corner            833 ps, 10 ns in scan  Core, partitions, BIST
axi_clk      clk divided by 2 at the top           1,666 ps               AXI4-Lite, synchronous to clk
axi_clk_out  axi_clk forwarded on the output port  1,666 ps               Timing reference of the AXI master
tck          Port tck                              20 ns                  TAP, asynchronous to clk
===========  ====================================  =====================  ==============================

The divider is a toggle flop. Its reset is rst_n passed through a plain two-flop
synchronizer on clk, on assertion as well as on release, and applied
synchronously. axi_clk therefore changes only on clk rising edges, each high
phase lasts a full clk period, and the first axi_clk rising edge after a release
comes at a fixed clk edge (Integration Notes, section 1). In test mode a clock
mux bypasses the divider, and all scanned registers then run on clk.

Each domain has a separate reset: rst_n (core), axi_rst_n (AXI) and trst_n (TAP).
rst_n and axi_rst_n are asserted asynchronously and released through a
synchronizer after two edges of their clock. The partitions receive the core
reset through two register stages of the top (at the middle of the strip and
under each partition) and their input register, and the BIST controls pass
the same stages. The
stream handshakes on the west edge and the result handshake on the east edge
are gated by their own copies of the core reset synchronizer and of the BIST
run flag, placed beside the ports, because one synchronizer could not reach
ports about 300 um apart in a cycle. The side copies may release one cycle
before or after the core synchronizer, which is harmless because the readies
and res_valid come from registers that the datapath reset holds low until a
cycle after the core release. The run flag copies lag by one cycle, so a
transfer can still complete in the first cycle of a BIST run, and the
datapath reset then discards it with the other work.
Registers use a synchronous reset or none, because the ASAP7 scan flops have no
asynchronous reset. The TAP is the exception. Its state, instruction register
and test controls have an asynchronous clear from trst_n, because tck may be
stopped at power-up, and they are outside the scan chains. In test mode the
synchronizer outputs are bypassed and the reset ports drive the resets
directly, where scan can control them. The port gating copies are then held
released, because a path from rst_n through the gating to the readies could
not meet the scan clock's input and output budgets of half a period each.

The modes are listed below with their constraint files.

=======  ============================================  ===============  ===================
Mode     Conditions                                    Top              Partition
=======  ============================================  ===============  ===================
func     BIST collars off, test_mode 0, clk at 833 ps  sbu_func.sdc     sbu_part_func.sdc
bist     BIST collars on, clk at 833 ps                sbu_bist.sdc     sbu_part_bist.sdc
tap      Collars free, TAP paths timed with the core   sbu_tap.sdc
shift    test_mode 1, scan_en 1, clk at 10 ns          sbu_shift.sdc    sbu_part_shift.sdc
capture  test_mode 1, scan_en 0, clk at 10 ns          sbu_capture.sdc  sbu_part_capture.sdc
=======  ============================================  ===============  ===================

test_mode comes from the TAP instruction register (Interface, section 9.2). A
mode file sets only its case analysis and reads the shared files of its
level, one per clock or interface. These are listed below.

===========  =================================================================
Level        Shared files
===========  =================================================================
Top          clocks, boundary, streams, results, axi, tap, scan, resets,
             crossings
Partition    clocks, boundary, ports
===========  =================================================================

There are no multicycle paths, and the only false paths are hold-only paths
from the asynchronous reset inputs and the tck crossings.

Synthesis and layout use one more file a level (sbu_flow.sdc and
sbu_part_flow.sdc), which times every mode at once at the functional clock,
with the BIST collars and scan_en free. At the top it leaves out the setup of
scan_en against that clock, and the top's layout stages (sbu_layout.sdc) also
leave out the setup of the scan gates' data inputs at the partitions' scan
inputs. Both carry data only in shift, whose mode times them at 10 ns, and
their hold is still repaired. That each scan gate takes scan_en is checked on
the final netlist (make check-lockup-clocks).

6 Floorplan
===========

The planned die is 516 um by 369 um, a 1.4:1 rectangle, wider than tall. The top
occupies a strip 92 um tall along the whole south edge. The four partitions,
120 um by 272 um each, stand side by side on the strip, u_part0 at the west end,
with plain channels of at most 12 um between them. These are the first
estimates, and the flow sets the outline from the synthesized netlist by the
same rules (63% utilization, the 1.4:1 ratio and the strip). The outlines at
LANES = 4 are given in the table below.

==========  =============  =============
Level       Planned (um)   LANES = 4 (um)
==========  =============  =============
sbu_part    120 x 272      129.6 x 285.12
sbu         516 x 369      555.12 x 395.28
==========  =============  =============

The derivation below is that of the plan.

6.1 Partition size
------------------

The partition outline follows from 63% utilization of cells and macros. The
area estimate is shown below.

======================================  ============
Item                                    Area (um2)
======================================  ============
2 x fakeram_256x128 (16.72 x 84.0)      2,809
4 x fakeram7_64x256 (33.25 x 46.8)      6,224
4 x fakeregfile_64x64 (8.36 x 28.0)     936
Standard cells, about 70,000 instances  about 10,500
Total                                   about 20,500
======================================  ============

This is the plan. Synthesis gave 79,841 cells at LANES = 4 (section 1). The
cell figure counts scan flops, the delay-line flops and about
700 um2 of hold buffers on the 1,914 macro input pins. At 63% the partition
needs 20,500 / 0.63 = 32,540 um2, and 120 um x 272 um = 32,640 um2. The height
holds the key and value memories stacked on the west edge (168 um) and the four
key-gradient banks stacked on the east edge (187.2 um). The width leaves 70 um
of logic between the 16.72 um key and value column and the 33.25 um bank column.

6.2 Die size
------------

With the widest channels the width is 4 x 120 + 3 x 12 = 516 um. The strip height is set by the 84 um of
fakeram_256x128 plus its pin clearance. The four query-gradient accumulators
stand in one row, 4 x 33.25 = 133 um wide, because two stacked (93.6 um) do not
fit the strip. The 1.4:1 ratio gives 516 / 1.4 = 369 um, and 92 + 272 = 364 um
leaves 5 um along the north edge. The strip holds the same macro area as a
partition (9,969 um2) and about 4,500 um2 of cells for the 30,000 planned
instances in 47,472 um2. Synthesis gave 71,802 cells at the top (section 1). The rest of the strip holds the bus stages and the
clock trunk.

6.3 Placement
-------------

Data moves west to east along the strip. The row, tile and coordinate inputs
enter at its west end, where the q, do, lse and coordinate memories stand. The
broadcast runs east under the partitions, and the partial bus runs down from
each partition and east to the accumulators at the east end, beside the result
port. AXI4-Lite, TAP and scan pins are on the south edge, and the clock enters
at the southwest corner.

Top macros stand with their pin edges facing the strip's logic. In a partition
the key and value memories stand on its west edge and the key-gradient banks on
its east edge, both with pins facing the logic between them, and the partial
files stand near the south edge. No macro is rotated by 90 degrees. All
partition ports are on the partition's south edge, and the clock pin is at the
middle of that edge.

6.4 Layers and power
--------------------

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power.
M1 holds only the cells' pins: signal wires run from M2 up, and reach the M1
pins through V1, because an M1 wire across a pin's arm would widen the arm
over the cell's own V0 contact, which the kit's rules forbid.

The top reaches each partition pin on M5 from outside the partition. Each
partition pin is an M5 rectangle 2.16 um long, the depth of the top's pin
band, and the partition keeps M5 over a 2.4 um band along its south edge for
the pins alone. Routing obstructions of the least M5 width (24 nm), one on
each M5 track, close the band between the pins, 25 nm clear of each pin's
sides, with a cap on each pin's track from 49 nm past its end, so the pin's
own net leaves it by a via. The clearances come from the M5 line-end
keep-out of the technology LEF (0.02425 um beside the line end and 0.048 um
along it). The obstructions are strips rather than boxes because a wider
obstruction asks the wide-metal spacing of every wire beside it. The straps
that cross the band keep the wide-metal spacing of 0.072 um from the pins,
and the band below each strap is closed too. In the partition's view the M5
band then holds the pins, the strips and the straps, as the partition's
own database has them, and M1 to M4 are closed over the band.
The partition grid uses M2 rails and M5 and M6 straps, with its supply pins on
M6. The top adds M7 straps over the partitions and M8 and M9 straps. The grid is
fed from bumps in a 50 um array over the whole outline, VDD and VSS in a
checkerboard, so each rail has one bump per 5,000 um2, 44 bumps per rail
(11 by 8) over the die. Each bump is fed as its pad footprint on the M9 straps
of its net, not as a point.

M8 and M9 carry no signals, and they spread each bump's current over its
5,000 um2 as a sheet. Their straps are 2 um wide, the rules' largest width,
with one strap of each rail every 6.25 um, so each rail covers 32% of each
layer. The sheet then reads about 0.4 ohm / 0.32 = 1.25 ohm a square for each
rail. With straps of 1.6 um every 25 um (6.4% of each layer, about 6.3 ohm a
square), a bump's 21 to 27 mA at workload power (strip and partitions) drops
5 to 6% across the sheet alone, by the estimate for a bump in a uniformly
loaded sheet, I Rs / (2 pi) (ln(R / r0) - 1/2) with R = 40 um and r0 = 5 um;
the top's ir check read 6.8% on that grid. The straps' pitch divides the bump
pitch by 8, so every bump column stands on the same pair of straps and each
footprint covers two straps of its own net.

Each memory has its own M5 straps, 1.08 um apart over the SRAMs and 0.72 um
over the partition's register files, which are fed at the middle of their M4
bars. The top's eight memories, its register file too, have straps 1.08 um
apart; without straps of their own they were fed only by the core's M5
straps, 5.4 um apart. The
memory grids' halo (1.62 um) is narrower than the rows' cut (2.16 um), so the
core straps also feed the rail of the row beside each memory.

6.5 Partition boundary
----------------------

The partition pins are M5 shapes 0.024 um wide and 2.16 um long, at least
three tracks apart. The partition keeps M1 to M4 and M6 0.32 um clear of its
south edge and M5 over its 2.4 um pin band for the pins alone (section 6.4),
so it reaches its pins only on their own M5 tracks, and the top reaches them
from below. The top routes below M6 only in a 2.16 um band along that edge
and crosses the partitions on M6 and M7. The partition's view is a plain
join of two abstracts of the routed partition: one with its exact shapes
within the band, for the layers that the top uses there, and one with grown
shapes that leaves the top the gaps between the partition's M6 wires.

7 Budgets
=========

The budgets below are derived from the floorplan and the clock. The
key-gradient loop is budgeted in section 3.6. Figures that rest on the macro
views are estimates.

7.1 Broadcast and partial bus
-----------------------------

Each bus stage is limited to 250 um of wire per cycle. At the 0.56 ps/um of a
buffered route on M5 (300 ps over 538 um, section 7.3) that is 140 ps.
With about 95 ps of clock-to-output of an LVT scan flop at SS, 30 ps of setup
and 25 ps of uncertainty, a stage uses about 290 ps and leaves about 540 ps for
the fan-out of 256 bits into four branches.

The broadcast starts at the row register at the west end. Every partition
sees four stages of the top, listed below with the longest wire that each
drives (estimated from the floorplan), and the coordinate fields pass the same
stages.

========================  =========================================  ============
Stage                     Placed                                     Longest wire
========================  =========================================  ============
Source register           West end of the strip                      about 220 um
Centre register           Middle of the strip (x = 258 um)           about 130 um
Pair register             Over each pair of partitions (x = 130 um   about 70 um
                          and x = 390 um)
Partition register        Strip, under each partition                about 150 um
Partition input register  bc_in, inside the partition
========================  =========================================  ============

A single stage from the centre to the far partition ran 357 um, which one
cycle does not allow at the slow corner, so the pair stage was added.

The partial bus follows the same rule, with the stages listed below. Every
partition sees the same depth, so the four words of a cycle reach the final
add together.

====================  ================================================================
Stage                 Placed
====================  ================================================================
Input register        Under each partition, at the edge that faces its partner
Pair sum              P0 + P1 between u_part0 and u_part1, P2 + P3 between u_part2 and
                      u_part3
West and east stage   West stage at the middle of the strip (x = 258 um), east stage
                      beside P2 + P3
Final add             Beside the accumulator banks at the east end
====================  ================================================================

Every wire of the partial bus stays within about 200 um. During a tile switch
the same stages carry the dK words, which never meet a partial because the
readout starts only after the drain.

7.2 Partition ports
-------------------

Each partition port is registered on both sides of the boundary. The budget of
a port is therefore one register-to-register cycle split at the pin. The input
and output delay of all partition ports is 40% of the period, 333 ps. This
leaves the partition 833 - 333 - 30 - 25 = 445 ps from the pin to its input
register, after setup and uncertainty, and 833 - 333 - 25 = 475 ps from its
output register to the pin.

The top side of an input meets the 333 ps as shown below. The flop figures are
the kit's SS Liberty (LVT scan flop, 40 ps clock slew, 6 fF load), and the wire
is the longest from a register under the partition to a pin on its south edge
(92 um up the strip and 60 um along the edge).

===================================  ========
Item                                 Delay
===================================  ========
Clock-to-output of the top register  95 ps
Wire, about 150 um at 0.56 ps/um     84 ps
One repeater                         30 ps
Top side of an input                 209 ps
Margin to 333 ps                     124 ps
===================================  ========

The 124 ps margin covers the full 120 ps skew budget between the launching and
the capturing register. An output has 84 + 30 + 30 = 144 ps on the top side
(wire, repeater and setup of the top register), with 189 ps of margin.

7.3 Clock tree
--------------

Core clock insertion is at most 650 ps and skew at most 120 ps, to match the
neighbouring units on the same spine. The clock enters at the southwest corner,
and the far partition's clock pin is the middle of u_part3's south edge, 456 um
east of the corner. A top-level trunk on M7 runs east along the strip to each
partition's pin, at least 538 um, and is balanced so that the near
partitions are delayed to match the far one. The split is shown below.

==========================  ======  ==================================================================
Part                        Budget  Reasoning
==========================  ======  ==================================================================
Top trunk to partition pin  240 ps  538 um at 0.45 ps/um on M7, where M5 would take 300 ps
Inside a partition          370 ps  70,000 instances from one pin on the south edge take 320 to 370 ps
Margin                      40 ps
Total insertion             650 ps
Skew                        120 ps  50 ps of it inside a partition, measured flat
==========================  ======  ==================================================================

Every net of the top's tree drives at most 16 cells, and its buffers go up
to BUFx16f, which drives the trunk runs of about 125 um between the
partitions. No pin of the top's tree, buffer inputs included, then sees
more than the 60 ps of clock slew that sign-off allows at register clock
pins, also at SS.

7.4 Static IR drop
------------------

The limit is 3% per rail at 1.25 times the sustained workload's power. Drop is
linear in current, so at workload power the limit is 3% / 1.25 = 2.4%. The
drops of the top grid and of a partition grid add, and the 2.4% is shared as
2.1% for the top and 0.3% inside a partition, each checked at workload power.
The macro power counted for the check is 3 mW for each 64x256 or 256x128 macro
and 1 mW for each smaller one, which is 22 mW per partition and 20 mW at the
top (estimate).

7.5 Other limits
----------------

SLVT cells are at most 25% of the cells at each level, and LVT is not
limited. Placed timing must come within 42 ps of 833 ps at SS before the first
full pass. The setup uncertainty is 25 ps and the hold uncertainty 8 ps, and
the corners are SS at 0.63 V and 100 C with 5% OCV, with hold also at FF.

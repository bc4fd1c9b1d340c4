.. ============================================================================
.. interface.rst : Ossa-SBU ports, formats and registers
.. ============================================================================

====================
Ossa-SBU Interface
====================

1 Top ports
===========

The unit takes rows, key tiles and coordinates on three valid/ready streams and
returns its results on a fourth, all on clk. Registers are on an AXI4-Lite
slave timed against the forwarded clock axi_clk_out. The top ports are listed
below by interface. A sideband added later takes the prefix of its interface.

===========  ====  =====  ===========  ====  =========================================
Port         Dir   Width  Clock        Edge  Function
===========  ====  =====  ===========  ====  =========================================
clk          in    1      clock        SW    Core clock, also the scan clock
rst_n        in    1      async        S     Core reset, active low
axi_rst_n    in    1      async        S     AXI reset, active low
row_valid    in    1      clk          W     Row beat valid
row_ready    out   1      clk          W     Row beat accepted
row_data     in    256    clk          W     Row beat (section 3)
tile_valid   in    1      clk          W     Tile beat valid
tile_ready   out   1      clk          W     Tile beat accepted
tile_data    in    256    clk          W     Tile beat (section 4)
coord_valid  in    1      clk          W     Coordinate beat valid
coord_ready  out   1      clk          W     Coordinate beat accepted
coord_data   in    64     clk          W     Coordinate beat (section 5)
res_valid    out   1      clk          E     Result beat valid
res_ready    in    1      clk          E     Result beat accepted
res_data     out   256    clk          E     Eight FP32 elements (section 6)
res_kind     out   1      clk          E     0 for dQ, 1 for dK
res_index    out   16     clk          E     Row within the tile, or key
res_word     out   3      clk          E     Word of the record, 0 to 7
res_last     out   1      clk          E     1 on word 7
axi_clk_out  out   1      clock        S     Forwarded axi_clk, 600 MHz
``axi_*``    both  98     axi_clk_out  S     AXI4-Lite slave (section 7)
tck          in    1      clock        S     TAP clock, 50 MHz
tms          in    1      tck          S     TAP mode select
tdi          in    1      tck          S     TAP data in
tdo          out   1      tck          S     TAP data out, changes on the falling edge
trst_n       in    1      async        S     TAP reset, active low
scan_en      in    1      clk          S     Scan shift enable
scan_in      in    32     clk          S     Scan chain inputs
scan_out     out   32     clk          S     Scan chain outputs
===========  ====  =====  ===========  ====  =========================================

The AXI4-Lite ports are listed in section 7.

2 Streams
=========

A beat moves at a rising edge of clk at which valid and ready are both 1. The
unit's ready outputs are registered and do not depend on valid in the same
cycle. A sender may raise or drop valid and change data in any cycle, and a beat
that is not accepted is not taken.

res_valid, once asserted, holds with stable data and sidebands until the beat is
accepted. A core reset and a BIST start are the only exceptions (sections 7.2
and 8).

row_ready, tile_ready and coord_ready are 0 and res_valid is 0 while the core
reset is asserted and while BIST runs. After the core reset is released they
rise once its synchronizer has released. The exact cycle is not part of the
interface, and a sender must watch ready. In the first cycle of a BIST run a
stream or result transfer can still complete at the ports. The unit discards
it with the rest of the work, so the sender must treat it as dropped.

3 Row stream
============

A row is exactly 13 beats, laid out as below. BF16 element k of a beat or of a
128-bit word is held in bits 16k + 15:16k.

=======  =======  ==============================================
Beat     Bits     Content
=======  =======  ==============================================
0 to 3   255:0    q elements 16m to 16m + 15 in beat m
4 to 11  127:0    o word w in beat 4 + w, elements 8w to 8w + 7
4 to 11  255:128  do word w in beat 4 + w, elements 8w to 8w + 7
12       31:0     lse of the row, FP32
12       255:32   Ignored
=======  =======  ==============================================

Word w of a row holds elements 8w to 8w + 7, and q beat m is
{q word 2m + 1, q word 2m}. Rows are counted from
reset. Every row sent is matched, in order, to one row of coordinates on the
coordinate stream, and rows are sent again for each tile. At LANES = 4 the
unit takes at most one row per 21 cycles (Specification, section 3.2).

4 Tile stream
=============

A tile is exactly 1,024 beats. Beats 0 to 511 carry K and beats 512 to 1,023
carry V, in the same order in both halves. Within a half, beat b goes to
partition p = b mod 4 as its local beat m = b / 4 (0 to 127). Local beat m is
local key m / 4 (tile key 32p + m / 4) and carries its elements 16 (m mod 4) to
16 (m mod 4) + 15, element 16 (m mod 4) + k in bits 16k + 15:16k of the beat.

In the partition's K or V memory (256 words of 128 bits) word 8 * key + w holds
word w of the key. Local beat m fills words 2m (bits 127:0) and 2m + 1 (bits
255:128). Because stripes alternate beat by beat, each partition memory is
written at most one beat every 4 cycles.

5 Coordinate stream
===================

A coordinate beat is laid out as below.

=====  ========  =========================================================================
Bits   Name      Content
=====  ========  =========================================================================
6:0    key       Tile-local key, 0 to 127. Stripe (partition) key[6:5], local key key[4:0]
7      reserved  Ignored
8      row_end   Last beat of its row
9      tile_end  Last beat of the tile, only together with row_end
10     empty     The beat carries no coordinate, and key is ignored
63:11  reserved  Ignored
=====  ========  =========================================================================

The coordinates of a row arrive in any key order, and a key listed twice is
applied twice. A row with no coordinate is sent as one beat with empty = 1 and
row_end = 1. A beat with empty = 1 and row_end = 0 carries nothing and is
ignored. A row must carry at most 256 coordinates (Specification,
section 3.3).

6 Result stream
===============

A record is 8 beats, words 0 to 7. Word w holds elements 8w to 8w + 7, element
8w + k as FP32 in res_data bits 32k + 31:32k. The sidebands are listed below.

=========  =====  ==============================================================================
Port       Width  Content
=========  =====  ==============================================================================
res_kind   1      0 for the dQ of one row for one tile, 1 for the dK of one key
res_index  16     For dQ, the row number within the tile, 0 for its first row, wrapping at 65536
res_index  16     For dK, the key, 0 to 127
res_word   3      Word number
res_last   1      1 on word 7
=========  =====  ==============================================================================

The dQ records of tile T come in row order, then the 128 dK records of tile T
in key order (1,024 beats), then the dQ records of tile T + 1. Every row sent
gives one dQ record, all zeros if the row has no coordinate in the tile. Every
tile gives all 128 dK records, and a key that the tile did not touch gives
zeros. A row with coordinates in several tiles gives one record in each, and
the receiver adds them in FP32.

7 AXI4-Lite registers
=====================

7.1 Ports and protocol
----------------------

The slave has 32-bit data and an 8-bit byte address. Its ports are listed
below. All are timed against axi_clk_out.

===========  ===  =====  ========================================
Port         Dir  Width  Function
===========  ===  =====  ========================================
axi_awaddr   in   8      Write address
axi_awvalid  in   1      Write address valid
axi_awready  out  1      Write address accepted
axi_wdata    in   32     Write data
axi_wstrb    in   4      Byte strobes
axi_wvalid   in   1      Write data valid
axi_wready   out  1      Write data accepted
axi_bresp    out  2      Write response, OKAY 0b00 or SLVERR 0b10
axi_bvalid   out  1      Write response valid
axi_bready   in   1      Write response accepted
axi_araddr   in   8      Read address
axi_arvalid  in   1      Read address valid
axi_arready  out  1      Read address accepted
axi_rdata    out  32     Read data
axi_rresp    out  2      Read response, OKAY 0b00 or SLVERR 0b10
axi_rvalid   out  1      Read data valid
axi_rready   in   1      Read data accepted
===========  ===  =====  ========================================

The slave takes a write only when the address and the data are both valid.
In the cycle after it sees both, awready and wready are asserted together for
one cycle, and bvalid follows in the next cycle. No other write is taken until
the response has been accepted. arready is 1 while no read is pending. After
a read is taken rvalid follows in the next cycle, and arready stays 0 until
the read data has been accepted. One write and one read can therefore be
outstanding, and they proceed independently. axi_wstrb applies per byte to the
RW registers.

7.2 Register map
----------------

The registers are listed below.

=======  ===========  ======  ===========  =============================================================
Address  Name         Access  Reset        Content
=======  ===========  ======  ===========  =============================================================
0x00     ID           RO      0x5342_5501  Block identifier
0x04     SCALE        RW      0x3E00_0000  Score scale, FP32 (reset value 0.125), sampled at each tile start
0x08     STATUS       RO      0            Bit 0 tile loaded, bit 1 switch in progress, bit 2 BIST running
0x0C     BIST_CTRL    WO      none         Writing bit 0 = 1 (with axi_wstrb[0]) starts BIST, reads return 0
0x10     BIST_STATUS  RO      0            BIST result (Test and Register Map, section 3.5)
0x14     COORDS       RO      0            Coordinates retired since the core reset, wrapping
0x18     ROWS         RO      0            dQ records sent since the core reset, wrapping
0x1C     TILES        RO      0            Tiles completed (dK readouts done) since the core reset
0x20     SCRATCH      RW      0            No function
=======  ===========  ======  ===========  =============================================================

Only the nine word addresses above are mapped. A read of an unaligned address
(axi_araddr[1:0] not 0) or of an address from 0x24 up returns 0 with SLVERR,
and such a write is ignored with SLVERR. A write to an RO register is ignored
with OKAY. A coordinate is retired when its row's dQ record has left the result
stream. STATUS bit 0 is 1 while a tile is loaded and its rows are processed,
until the last dQ record of the tile has left. Bit 1 is 1 from the tile's last
slot until the next tile starts, so both bits are 1 while the last rows drain.
The RO registers show core state and are cleared by the core reset, not by
axi_rst_n.

SCALE is copied into the core when a tile starts and that copy is used for the
whole tile. A write whose response has been given before the last beat of a
tile is accepted on the tile stream applies to that tile. A write after the
tile has started applies from the next tile. Between the two the tile may use
either value.

A BIST start discards all datapath work as a core reset does, and the stream
readies stay low while BIST runs. When BIST ends the unit waits for a first
tile again. A start while BIST runs is ignored.

8 Reset at the ports
====================

A core reset drops all stream transfers in flight and discards all work. While
it is asserted res_valid is 0, also in the middle of a record, and the receiver
must discard a partial record. After the release the unit waits for a first
tile, row numbers restart at 0, and the senders must start new sequences with
a tile. axi_clk_out stops while the core reset is asserted (Integration Notes,
section 3).

An AXI reset drops any AXI transfer in flight, and the master is reset with it.
awready, wready, bvalid, arready and rvalid drop to 0 as soon as its
synchronizer asserts and stay 0 while it is asserted. The streams are not
affected.

9 TAP and scan ports
====================

The TAP follows IEEE 1149.1. Its instructions, data registers and tdo
behaviour are given in the Test and Register Map, section 2, and the scan
chains in section 4 of that document.

10 Partition ports
==================

10.1 Inputs
-----------

Each partition port is on clk and is registered on both sides of the boundary.
A field marked "with bc_slot" is valid in the cycle in which bc_slot is 1. The
inputs of ``sbu_part`` are listed below.

==========  =====  ================================================================================
Port        Width  Function
==========  =====  ================================================================================
clk         1      Core clock
rst_n       1      Synchronous reset, active low, already synchronized by the top
bc_slot     1      Cycle 0 of a slot, also for an empty slot
bc_first    1      With bc_slot, first slot of its row
bc_last     1      With bc_slot, last slot of its row
bc_row      3      With bc_slot, row tag (row sequence number mod 8) that selects the partial rows
bc_lse      32     With bc_slot, lse of the row (FP32)
bc_dd       32     With bc_slot, D of the row (FP32)
bc_scale    32     Scale (FP32), constant during a tile
bc_data     256    Slot cycle c, {do word, q word} of word c * LANES / 8. Tile load, beat data
bc_kv_sel   1      Tile load, 0 for K and 1 for V
bc_kv_addr  7      Tile load, local beat m (words 2m and 2m + 1)
bc_rd_key   5      dK readout, local key
bc_rd_word  3      dK readout, word
bc_tile     1      Tile start pulse, clears the touched vector
cd_valid    1      With bc_slot, this partition has a coordinate in this slot
cd_key      5      With bc_slot, its local key
cd_any      1      With bc_slot, this partition has a coordinate in this row so far or in this slot
cd_kv_we    1      Tile load beat for this partition
cd_rd       1      dK read command for this partition
bist_en     1      BIST owns the memories, 0 in func and 1 in bist
bist_start  1      BIST start pulse, with bist_en = 1
test_mode   1      Scan test mode
scan_en     1      Scan shift enable, also the test enable of the clock gates
scan_in     8      Scan chain inputs
==========  =====  ================================================================================

The ``bc_*`` ports are shared by all four partitions, and the ``cd_*`` ports are
separate for each partition. In bc_data the q word is in bits 127:0 and the do word in
bits 255:128. At LANES = 4 each word is held for two cycles. cd_any is read at
the last slot of a row. Tile load and dK readout happen only between tiles,
with no slot activity.

10.2 Outputs
------------

The outputs are listed below.

===============  =====  ===========================================================
Port             Width  Function
===============  =====  ===========================================================
pq_valid         1      A word is on pq_data
pq_kind          1      0 for a dQ partial word, 1 for a dK word
pq_data          256    Eight FP32 elements, element k in bits 32k + 31:32k
bist_done        1      Engine finished, held until the next start
bist_fail        1      A miscompare was seen
bist_fail_macro  4      Local macro number of the first failure, 0 to 9
bist_fail_addr   8      First failing address of that macro
scan_out         8      Scan chain outputs, 0 in the RTL and stitched in the layout
===============  =====  ===========================================================

10.3 Partition timing
---------------------

In the last slot of a row each partition sends words 0 to 7 of its partial in
order with pq_kind = 0, in the same cycles in all four partitions. At LANES = 4
the words leave every second cycle. A partition with cd_any = 0 sends +0.0
words. The delay from bc_slot of the last slot to the first word is fixed. It
follows from the arithmetic latencies of the common package and grows with
them, and the top takes the words on pq_valid without depending on its value.

A cd_rd gives pq_valid with pq_kind = 1 and the word that bc_rd_key and
bc_rd_word address, a fixed number of cycles later. An untouched key reads
+0.0. Every dK write of a slot is done before a read command reaches the banks
when the top waits max(8, S) cycles after the last dQ record of a tile has
left.

A K or V beat is written with cd_kv_we, bc_kv_sel, bc_kv_addr and bc_data. The
partition writes its two words in two cycles, which the beat spacing of at least
4 cycles allows.

11 Port budgets
===============

The input and output delays of the top ports are listed below. Each is the part
of its clock period that the outside takes, with a minimum of 0. Each group is
set in the constraint file of its interface (streams.sdc, results.sdc,
axi.sdc, tap.sdc and scan.sdc of the top), which every mode file reads.

==================================  ============  ================  ====================================
Ports                               Clock         Input and output  Modes
==================================  ============  ================  ====================================
``row_*``, ``tile_*``, ``coord_*``  clk           333 ps (40%)      func, bist, tap
``res_*``                           clk           375 ps (45%)      func, bist, tap
``axi_*``                           axi_clk_out   830 ps            func, bist, tap
tms, tdi, tdo                       tck           50%, 10 ns        all modes
scan_en, ``scan_in``, ``scan_out``  clk           50%               all modes, 5 ns in shift and capture
Every other pin                     clk at 10 ns  5 ns (50%)        shift, capture
==================================  ============  ================  ====================================

Inputs are driven by a BUFx4_ASAP7_75t_L and outputs see 5 fF. Every
partition port has an input or output delay of 40% of the period, 333 ps in
func and bist and 4 ns in shift and capture, set in the partition's ports.sdc.
The Specification, section 7.2, shows that the top side meets it.

12 Where requests meet
======================

The places where two requests can meet on one address or resource are listed
below with their outcome. Where the outcome is not visible at the ports, the
table says how the design avoids the meeting.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Resource
     - Requests that meet
     - Outcome
   * - q and do ring memories (single port)
     - A first slot reads a row while row_in writes another
     - The read wins. row_in holds its write and row_ready drops.
   * - lse and D file (two port)
     - A slot reads entry r while row_in writes
     - row_in writes only a free entry, and an entry is freed only after its
       row's first slot has read it, so the two do not meet on one address.
   * - Coordinate memory (single port)
     - A queue refill reads while the stream writes
     - The read wins and coord_ready may drop. An empty FIFO passes beats by
       bypass.
   * - Row and coordinate streams
     - The coordinates of a row arrive before, with or after its row beats
     - The order between the two streams is free. The row's first slot waits
       until both have arrived.
   * - Ring and coordinate space
     - A row or a coordinate arrives while the ring or the FIFO is full
     - Its ready stays 0 until space is freed. Nothing is dropped.
   * - Rows in flight
     - A new row is ready while 32 rows are in flight
     - Empty slots are issued until a dQ record leaves.
   * - Key-gradient banks (single port)
     - Phase 2 reads of a slot and writes of the previous slot
     - They never meet in one cycle (Specification, section 3.6). The
       partition RTL must carry an assertion of this.
   * - Key-gradient word, same key
     - Two coordinates on one key in consecutive slots of a partition
     - The second reads the word that the first wrote, with no stall. The
       updates apply in arrival order.
   * - Key-gradient word, repeated key
     - A row lists a key twice
     - The two updates go to consecutive slots of the partition and both apply,
       in arrival order.
   * - Key-gradient banks, readout
     - dK readout reads while the last slot's writes finish
     - The top starts the readout max(8, S) cycles (16 at LANES = 4) after
       the last dQ record of the tile has left, which is after the last
       write.
   * - Partition output bus
     - A partial word and a dK word
     - They do not meet, because the readout starts only after the last
       partial of the tile.
   * - Query-gradient partial files (two port)
     - Phase 2 reads one word while writing another of the same file
     - Allowed. The two addresses always differ, and the partition RTL must
       assert that a file is never read and written at one address in one
       cycle.
   * - Touched vector
     - bc_tile clears it while an update sets a bit
     - bc_tile comes only between tiles, when no slot is active, so the two do
       not meet.
   * - K and V memories
     - Tile load writes while phase 1 reads
     - Tile load happens only between tiles, when phase 1 is idle. BIST takes the
       memories only with bist_en = 1, when no slot is active.
   * - dQ accumulators (single port)
     - A row's sum or a dK word is written while the result stream reads an
       earlier row or key
     - The write wins, because the words arrive at fixed cycles with no
       flow control. The read waits, and res_valid may show a gap between
       beats. The beat order does not change.
   * - dQ accumulators, readout buffer
     - dK words of the readout and dQ rows of the tile
     - The readout starts only after the last dQ record of the tile has left,
       so the banks are empty. Each word read from a partition holds one of
       256 credits, which keeps the banks from overflowing against a stalled
       result stream.
   * - Tile switch
     - The dK readout and the load of the next tile run together
     - They use different memories and different fields of the broadcast bus,
       so they do not meet. The switch ends when both are complete.
   * - Result stream
     - dQ records of a tile and its dK records
     - All dQ records of tile T leave before its first dK record, and all dK
       records before the first dQ record of tile T + 1.
   * - Tile stream
     - Beats of tile T + 1 arrive while tile T is processed
     - tile_ready stays 0 until the switch, and the beats are then written as
       they arrive. Rows and coordinates of tile T + 1 are accepted into the
       ring and the FIFO as space allows.
   * - SCALE register
     - An AXI write and the tile start sampling
     - As given in section 7.2.
   * - Any AXI register
     - A read and a write of one register accepted in the same axi_clk cycle
     - The read returns the old value.
   * - AXI counters and STATUS
     - A read while the core updates the value
     - The read returns a value that the register held at or shortly before
       the edge that accepts the address. Which update it includes is free.
   * - BIST start
     - Starts from AXI and from the TAP close together, or a start while BIST
       runs
     - One run. A start while BIST runs is ignored. A start clears BIST_STATUS.
   * - BIST and traffic
     - A BIST start while streams are active
     - Work is discarded as by a core reset. The unit waits for a first tile
       after BIST.
   * - BIST report
     - Several macros fail
     - As given in the Test and Register Map, section 3.5.
   * - TAP capture of BIST_STATUS
     - Capture-DR in the clk cycle in which the run ends
     - The captured word may mix old and new bits. The value does not change
       after done is 1, so two captures with done = 1 are exact.

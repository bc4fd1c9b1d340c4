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
accepted. A core reset and a BIST start are the only exceptions (sections 8
and 9.5).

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
unit takes at most one row per 20 cycles (Specification, section 3.2).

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
ignored. A beat with empty = 1 and row_end = 1 ends its row, also a row that
already carries coordinates. A row must carry at most 256 coordinates (Specification,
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
the response has been accepted, and the next write is seen from the axi_clk
edge after that acceptance. arready is 1 while no read is pending. After
a read is taken rvalid follows in the next cycle, and arready stays 0 until
the read data has been accepted. One write and one read can therefore be
outstanding, and they proceed independently. A read returns the value that
the register held at the axi_clk edge that accepted the address. A write
takes effect at the axi_clk edge that accepts it.

7.2 Register map
----------------

Every register is 32 bits wide. The registers are listed below, and each one
is described in the section given.

=======  ===========  ======  ===========  ===============================  =======
Address  Name         Access  Reset        Content                          Section
=======  ===========  ======  ===========  ===============================  =======
0x00     ID           RO      0x5342_5501  Block identifier                 7.3
0x04     SCALE        RW      0x3E00_0000  Score scale, FP32                7.4
0x08     STATUS       RO      0x0000_0000  Tile and BIST state              7.5
0x0C     BIST_CTRL    WO      none         BIST start, reads 0              7.6
0x10     BIST_STATUS  RO      0x0000_0000  BIST result                      7.7
0x14     COORDS       RO      0x0000_0000  Coordinates retired              7.8
0x18     ROWS         RO      0x0000_0000  dQ records sent                  7.8
0x1C     TILES        RO      0x0000_0000  Tiles read out                   7.8
0x20     SCRATCH      RW      0x0000_0000  No function                      7.9
=======  ===========  ======  ===========  ===============================  =======

Only the nine word addresses above are mapped. A read of an unaligned address
(axi_araddr[1:0] not 0) or of an address from 0x24 up returns 0 with SLVERR,
and such a write is ignored with SLVERR. A write to an RO register is ignored
with OKAY. axi_wstrb applies per byte to SCALE and SCRATCH, and BIST_CTRL
needs axi_wstrb[0].

SCALE and SCRATCH are set to their reset values by axi_rst_n alone. The RO
registers show core state, so they are cleared by the core reset and not by
axi_rst_n. A BIST run also clears STATUS bits 0 and 1, BIST_STATUS, COORDS,
ROWS and TILES (section 9.5).

7.3 ID
------

ID holds a constant that identifies the block. Its field is listed below.

=====  =====  ===========  =================================================
Bits   Field  Reset        Content
=====  =====  ===========  =================================================
31:0   id     0x5342_5501  Block identifier, never changes
=====  =====  ===========  =================================================

7.4 SCALE
---------

SCALE holds the factor by which the query-key dot product is multiplied. Its
field is listed below.

=====  =====  ===========  =================================================
Bits   Field  Reset        Content
=====  =====  ===========  =================================================
31:0   scale  0x3E00_0000  Score scale, FP32, 0.125 after axi_rst_n
=====  =====  ===========  =================================================

SCALE is copied into the core when a tile starts and that copy is used for the
whole tile. A write whose response has been given before the last beat of a
tile is accepted on the tile stream applies to that tile. A write after the
tile has started applies from the next tile. Between the two the tile may use
either value. A write during a BIST run applies from the first tile after the
run.

7.5 STATUS
----------

STATUS shows the state of the tile sequence and of BIST. Its fields are listed
below.

=====  ============  =====  ====================================================
Bits   Field         Reset  Content
=====  ============  =====  ====================================================
0      tile_loaded   0      1 from the start of a tile until its last dQ record
                            has left the result stream
1      switching     0      1 from the last slot of a tile until the next tile
                            starts
2      bist_running  0      1 while a BIST run is in progress
31:3   reserved      0      0
=====  ============  =====  ====================================================

A tile starts when all 1,024 of its beats have been taken in, and for every
tile after the first also when the dK readout of the previous tile has been
read from the accumulators. Bits 0 and 1 are both 1 while the last rows of a
tile drain. Bit 1 stays 1 after the last tile of a sequence until another
tile starts. A BIST run holds bits 0 and 1 at 0.

7.6 BIST_CTRL
-------------

BIST_CTRL starts a BIST run. Its fields are listed below.

=====  ========  =====  ==========================================================
Bits   Field     Reset  Content
=====  ========  =====  ==========================================================
0      start     none   Writing 1 with axi_wstrb[0] = 1 requests a BIST run
31:1   reserved  none   Ignored
=====  ========  =====  ==========================================================

A read returns 0. A write with bit 0 at 0 starts nothing, and a write during
a run is ignored (section 9.5). Every write to BIST_CTRL gets OKAY.

7.7 BIST_STATUS
---------------

BIST_STATUS holds the result of the last BIST run. The TAP reads the same word
with its BIST_STATUS instruction (section 9.3). The fields are listed below.

=====  ========  =====  ================================================================
Bits   Field     Reset  Content
=====  ========  =====  ================================================================
0      done      0      1 when the last run has ended
1      fail      0      1 if any macro miscompared in the last run
7:2    reserved  0      0
13:8   macro     0      Number of the failing macro, 0 to 47 (section 9.6), 0 without
                        a failure
15:14  reserved  0      0
23:16  address   0      First failing address of that macro, 0 without a failure
31:24  reserved  0      0
=====  ========  =====  ================================================================

The core reset and the start of each run clear the word, and the end of a run
writes it once, so it reads 0 while a run is in progress. When several macros
fail, macro holds the lowest failing number. address is the address of the
first read of that macro that miscompared, in the order of the test (solid
background first). For a stuck-at bit that is the address of its word. A clean
run therefore reads 0x0000_0001, and a stuck bit at address 49 of macro 46
reads 0x0031_2E03.

7.8 COORDS, ROWS and TILES
--------------------------

The three counters count work since the last core reset or BIST run, and wrap
at 2^32. Their fields are listed below.

========  =======  =====  ======  =====  =============================================
Register  Address  Bits   Field   Reset  Content
========  =======  =====  ======  =====  =============================================
COORDS    0x14     31:0   coords  0      Coordinates retired
ROWS      0x18     31:0   rows    0      dQ records that have left the result stream
TILES     0x1C     31:0   tiles   0      Tiles whose 1,024 dK words have been read
                                         from the accumulators
========  =======  =====  ======  =====  =============================================

A coordinate is retired when its row's dQ record has left the result stream.
A row without a coordinate in the tile adds 1 to ROWS and 0 to COORDS. TILES
counts a tile when its last dK word has been read from the accumulators into
the result buffer of 4 beats, so TILES can include a tile whose last beats
have not yet left. Each counter, and each STATUS bit of section 7.5, changes
at most 4 clk cycles after its event, and
which update a read includes is free (section 12).

7.9 SCRATCH
-----------

SCRATCH has no function and can be used to test the bus. Its field is listed
below.

=====  =======  =====  ====================================================
Bits   Field    Reset  Content
=====  =======  =====  ====================================================
31:0   scratch  0      Any value, written per byte with axi_wstrb
=====  =======  =====  ====================================================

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

9 Test access
=============

9.1 TAP controller
------------------

The TAP follows the state machine of IEEE 1149.1 on tck, tms, tdi, tdo and
trst_n, and runs on tck alone. tms and tdi are sampled on the rising edge of
tck. tdo changes on the falling edge and is driven 0 outside Shift-IR and
Shift-DR, because the unit has no tri-state output. A new instruction takes
effect on the falling edge of tck in Update-IR.

trst_n clears the controller state, the instruction, test_mode and tdo
asynchronously, so the TAP also resets with tck stopped. Test-Logic-Reset,
reached by trst_n or by five rising edges of tck with tms = 1, sets the
instruction to IDCODE and test_mode to 0. The TAP has no boundary-scan
register, and therefore no EXTEST, SAMPLE or PRELOAD instruction.

9.2 Instructions
----------------

The instruction register is 4 bits long, is shifted least significant bit
first, and captures 0b0001 in Capture-IR. An Update-IR reached from
Capture-IR without a Shift-IR therefore loads IDCODE. The instructions are
listed below.

===========  ===========  =============  ====================================================
Instruction  Code         Data register  Effect
===========  ===========  =============  ====================================================
IDCODE       0b0001       IDCODE         Current instruction after a TAP reset
SCAN         0b0010       BYPASS         test_mode = 1 while SCAN is the current instruction
BIST_START   0b0011       BYPASS         Each Update-IR with this code requests one BIST run
BIST_STATUS  0b0100       BIST_STATUS    Capture-DR loads the BIST_STATUS word
BYPASS       0b1111       BYPASS         None
Unlisted     Other codes  BYPASS         None, as BYPASS
===========  ===========  =============  ====================================================

Loading any instruction other than SCAN sets test_mode to 0 at Update-IR.
A BIST_START loaded again while it is already the current instruction
requests another run.

9.3 Data registers
------------------

The data registers are listed below. Each is shifted least significant bit
first from tdi towards tdo in Shift-DR. None has an update stage, so bits
shifted in are not used and Update-DR changes nothing.

===========  ======  =============================  ==============================
Register     Length  Selected by                    Loaded in Capture-DR
===========  ======  =============================  ==============================
BYPASS       1       SCAN, BIST_START, BYPASS and   0
                     every unlisted code
IDCODE       32      IDCODE                         0x15B0_0001
BIST_STATUS  32      BIST_STATUS                    The BIST_STATUS word (section 7.7)
===========  ======  =============================  ==============================

BIST_STATUS is captured from the clk domain without a synchronizer. The word
changes only at the start and at the end of a run, so a capture is exact
except in the clk cycle in which it changes, when it may combine old and new
bits (section 9.5).

9.4 IDCODE register
-------------------

The IDCODE register captures 0x15B0_0001, laid out as below.

=====  ======  ====================
Bits   Value   Field
=====  ======  ====================
31:28  0x1     Version
27:12  0x5B00  Part number
11:1   0x000   Manufacturer
0      1       Fixed by IEEE 1149.1
=====  ======  ====================

The manufacturer field is 0, which is not an assigned JEDEC code.

9.5 BIST
--------

The memory BIST tests all 48 macros with March C-, each first with a solid and
then with a checkerboard background (Test and Register Map, section 3). Each
partition has an engine for its 10 macros and the top has one for its 8, and
all five run at the same time. A run is requested in either of two ways:

* An AXI write of 1 to BIST_CTRL bit 0 with axi_wstrb[0] = 1 (section 7.6).
* An Update-IR with the BIST_START code (section 9.2).

The AXI request reaches the engine one clk cycle after the write is accepted,
which is before its response can be accepted, so a read issued after the
response already shows the run. The TAP request is a pulse of one tck period,
which a two-flop synchronizer brings to clk, and the request reaches the
engine at the third or fourth clk edge after the falling edge of tck in
Update-IR. Only the rising edge of a
request counts, and a request that is already high when the core reset is
released starts nothing. A request is taken only while the core reset is
released and no run is in progress. Requests from both sides in the same clk
cycle start one run, and a request during a run is ignored. A run's first
cycle begins at the clk edge at which its request reaches the engine.

While a run is in progress the following hold:

* The macros are connected to the engines and their contents are lost.
* The datapath of the top is held in reset, so every transfer in flight is
  discarded as by a core reset. row_ready, tile_ready, coord_ready and
  res_valid are 0 from the second cycle of the run (section 2).
* BIST_STATUS reads 0. From the third cycle of the run STATUS reads
  0x0000_0004 and COORDS, ROWS and TILES read 0.
* The AXI slave and the TAP work as usual, and SCALE and SCRATCH can be
  written.

A run lasts 21,767 clk cycles, about 18.1 us at 1.2 GHz, counted as the
cycles for which tile_ready is 0 in a run started while the unit waits for a
tile. The top engine sets that length with 1,088 words at 20 operations each
(21,760 cycles), and the start, the read pipeline and the collection of the
partition results add 7. At its end BIST_STATUS is written once with
done = 1 and STATUS bit 2 returns to 0, at one clk edge, the third before the
first edge at which tile_ready is 1 again. If a request reaches the engine at
the next edge, the new run starts at once and tile_ready stays 0. After the
last run the unit waits for a first tile, as after a core reset (section 8).
The macros are left holding test patterns, which the unit never uses.

The result is read in either of two ways:

* Over AXI4-Lite, BIST_STATUS at 0x10 is polled until done is 1. axi_clk is
  synchronous to clk, so every read is exact.
* Through the TAP, BIST_STATUS is loaded and Capture-DR and Shift-DR are
  repeated until done is 1. One more capture is then taken, and that word is
  the result, because the capture that first sees done = 1 can still hold
  fail, macro and address from before the end.

9.6 Macro numbers
-----------------

Partition p reports its macros by their local numbers 0 to 9 on its
bist_fail_macro port (section 10.2), and BIST_STATUS gives them the number
10p + m. Top macro t has the number 40 + t. The final netlists are flattened
within each level, so each macro is one instance whose escaped name is its
RTL path within the level, for example ``\u_kv_store.u_kmem.u_ram`` in
sbu_part and ``\u_dq_acc.u_bank0.u_ram`` in sbu. In sbu the partitions
remain instances u_part0 to u_part3 of sbu_part. The numbers are listed below
with the path from sbu, in which a slash separates the partition instance from
the name inside it.

======  =====  ==================================  =================  ============  =================================
Number  Local  Instance in sbu                     Cell               Words x bits  Memory
======  =====  ==================================  =================  ============  =================================
0       0      u_part0/u_kv_store.u_kmem.u_ram     fakeram_256x128    256 x 128     Key tile
1       1      u_part0/u_kv_store.u_vmem.u_ram     fakeram_256x128    256 x 128     Value tile
2       2      u_part0/u_dk_update.u_bank0.u_ram   fakeram7_64x256    64 x 256      Key-gradient bank 0
3       3      u_part0/u_dk_update.u_bank1.u_ram   fakeram7_64x256    64 x 256      Key-gradient bank 1
4       4      u_part0/u_dk_update.u_bank2.u_ram   fakeram7_64x256    64 x 256      Key-gradient bank 2
5       5      u_part0/u_dk_update.u_bank3.u_ram   fakeram7_64x256    64 x 256      Key-gradient bank 3
6       6      u_part0/u_dq_partial.u_file0.u_ram  fakeregfile_64x64  64 x 64       Query-gradient partial file 0
7       7      u_part0/u_dq_partial.u_file1.u_ram  fakeregfile_64x64  64 x 64       Query-gradient partial file 1
8       8      u_part0/u_dq_partial.u_file2.u_ram  fakeregfile_64x64  64 x 64       Query-gradient partial file 2
9       9      u_part0/u_dq_partial.u_file3.u_ram  fakeregfile_64x64  64 x 64       Query-gradient partial file 3
10      0      u_part1/u_kv_store.u_kmem.u_ram     fakeram_256x128    256 x 128     Key tile
11      1      u_part1/u_kv_store.u_vmem.u_ram     fakeram_256x128    256 x 128     Value tile
12      2      u_part1/u_dk_update.u_bank0.u_ram   fakeram7_64x256    64 x 256      Key-gradient bank 0
13      3      u_part1/u_dk_update.u_bank1.u_ram   fakeram7_64x256    64 x 256      Key-gradient bank 1
14      4      u_part1/u_dk_update.u_bank2.u_ram   fakeram7_64x256    64 x 256      Key-gradient bank 2
15      5      u_part1/u_dk_update.u_bank3.u_ram   fakeram7_64x256    64 x 256      Key-gradient bank 3
16      6      u_part1/u_dq_partial.u_file0.u_ram  fakeregfile_64x64  64 x 64       Query-gradient partial file 0
17      7      u_part1/u_dq_partial.u_file1.u_ram  fakeregfile_64x64  64 x 64       Query-gradient partial file 1
18      8      u_part1/u_dq_partial.u_file2.u_ram  fakeregfile_64x64  64 x 64       Query-gradient partial file 2
19      9      u_part1/u_dq_partial.u_file3.u_ram  fakeregfile_64x64  64 x 64       Query-gradient partial file 3
20      0      u_part2/u_kv_store.u_kmem.u_ram     fakeram_256x128    256 x 128     Key tile
21      1      u_part2/u_kv_store.u_vmem.u_ram     fakeram_256x128    256 x 128     Value tile
22      2      u_part2/u_dk_update.u_bank0.u_ram   fakeram7_64x256    64 x 256      Key-gradient bank 0
23      3      u_part2/u_dk_update.u_bank1.u_ram   fakeram7_64x256    64 x 256      Key-gradient bank 1
24      4      u_part2/u_dk_update.u_bank2.u_ram   fakeram7_64x256    64 x 256      Key-gradient bank 2
25      5      u_part2/u_dk_update.u_bank3.u_ram   fakeram7_64x256    64 x 256      Key-gradient bank 3
26      6      u_part2/u_dq_partial.u_file0.u_ram  fakeregfile_64x64  64 x 64       Query-gradient partial file 0
27      7      u_part2/u_dq_partial.u_file1.u_ram  fakeregfile_64x64  64 x 64       Query-gradient partial file 1
28      8      u_part2/u_dq_partial.u_file2.u_ram  fakeregfile_64x64  64 x 64       Query-gradient partial file 2
29      9      u_part2/u_dq_partial.u_file3.u_ram  fakeregfile_64x64  64 x 64       Query-gradient partial file 3
30      0      u_part3/u_kv_store.u_kmem.u_ram     fakeram_256x128    256 x 128     Key tile
31      1      u_part3/u_kv_store.u_vmem.u_ram     fakeram_256x128    256 x 128     Value tile
32      2      u_part3/u_dk_update.u_bank0.u_ram   fakeram7_64x256    64 x 256      Key-gradient bank 0
33      3      u_part3/u_dk_update.u_bank1.u_ram   fakeram7_64x256    64 x 256      Key-gradient bank 1
34      4      u_part3/u_dk_update.u_bank2.u_ram   fakeram7_64x256    64 x 256      Key-gradient bank 2
35      5      u_part3/u_dk_update.u_bank3.u_ram   fakeram7_64x256    64 x 256      Key-gradient bank 3
36      6      u_part3/u_dq_partial.u_file0.u_ram  fakeregfile_64x64  64 x 64       Query-gradient partial file 0
37      7      u_part3/u_dq_partial.u_file1.u_ram  fakeregfile_64x64  64 x 64       Query-gradient partial file 1
38      8      u_part3/u_dq_partial.u_file2.u_ram  fakeregfile_64x64  64 x 64       Query-gradient partial file 2
39      9      u_part3/u_dq_partial.u_file3.u_ram  fakeregfile_64x64  64 x 64       Query-gradient partial file 3
40      0      u_qmem.u_ram                        fakeram_256x128    256 x 128     Query rows
41      1      u_domem.u_ram                       fakeram_256x128    256 x 128     Output-gradient rows
42      2      u_lsemem.u_ram                      fakeregfile_64x64  64 x 64       Log-sum-exp and row dot
43      3      u_coordmem.u_ram                    fakeram_256x64     256 x 64      Coordinates
44      4      u_dq_acc.u_bank0.u_ram              fakeram7_64x256    64 x 256      Query-gradient accumulator bank 0
45      5      u_dq_acc.u_bank1.u_ram              fakeram7_64x256    64 x 256      Query-gradient accumulator bank 1
46      6      u_dq_acc.u_bank2.u_ram              fakeram7_64x256    64 x 256      Query-gradient accumulator bank 2
47      7      u_dq_acc.u_bank3.u_ram              fakeram7_64x256    64 x 256      Query-gradient accumulator bank 3
======  =====  ==================================  =================  ============  =================================

Each engine tests its macros in ascending local number. The two-port register
files are tested through their read and write ports at one address.

9.7 Scan ports
--------------

Scan uses scan_en, scan_in[31:0] and scan_out[31:0], with the clk pin as the
scan clock at 10 ns in shift and capture. Scan mode is entered by loading the
SCAN instruction, which sets test_mode, and left by loading any other
instruction or by a TAP reset. Chain c runs from scan_in[c] to scan_out[c],
shifts while scan_en is 1 and captures while it is 0. The chain structure is
given in the Test and Register Map, section 4, and the order of every chain in
the scan chain definitions of each level. The TAP and the macros are outside
the chains.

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
     - As given in section 7.4.
   * - Any AXI register
     - A read and a write of one register accepted in the same axi_clk cycle
     - The read returns the old value.
   * - AXI counters and STATUS
     - A read while the core updates the value
     - The read returns a value that the register held at the edge that
       accepts the address. Which update it includes is free.
   * - BIST start
     - Requests from AXI and from the TAP close together
     - One run. Requests in the same clk cycle start one run, and a request
       that reaches the engine while the run is in progress is ignored.
       Which of two close requests starts the run is free, because the TAP
       request passes a synchronizer.
   * - BIST start
     - A request while a run is in progress, up to its last cycle
     - Ignored. The run goes on unchanged, and an AXI write to BIST_CTRL gets
       OKAY. The last cycle ends at the edge that writes BIST_STATUS. A
       request that reaches the engine at that edge is ignored, and one that
       reaches it later starts a new run, which clears BIST_STATUS.
   * - BIST and traffic
     - A BIST start while streams are active
     - Work is discarded as by a core reset, and a transfer completed in the
       first cycle of the run is dropped (section 2). The unit waits for a
       first tile after the run.
   * - BIST and AXI registers
     - A write to SCALE or SCRATCH during a run
     - Written as usual. SCALE applies from the first tile after the run.
   * - BIST and AXI registers
     - A read of BIST_STATUS or STATUS in the cycle in which the run ends
     - The read returns the old or the new value, each whole, because axi_clk
       is synchronous to clk.
   * - BIST and core reset
     - rst_n asserted during a run
     - The run is abandoned. BIST_STATUS and STATUS read 0, and the macros
       hold no defined contents.
   * - BIST and AXI reset
     - axi_rst_n asserted during a run, or with a BIST_CTRL write in flight
     - The run goes on. A write in flight may or may not have requested a run,
       and STATUS bit 2 shows which.
   * - BIST and TAP reset
     - trst_n asserted while the BIST_START request is high
     - The request is cut short, and the run may or may not start. STATUS bit
       2 or BIST_STATUS shows which. A run in progress goes on.
   * - BIST and SCAN
     - SCAN loaded while a run is in progress
     - The engines run on clk and go on, but a scan shift or capture destroys
       the run, and test_mode switches axi_clk without glitch protection.
       rst_n and axi_rst_n must be applied after scan mode, before the next
       run (Integration Notes, section 8).
   * - BIST report
     - Several macros fail
     - As given in section 7.7.
   * - TAP capture of BIST_STATUS
     - Capture-DR in the clk cycle in which the run ends
     - The captured word may mix old and new bits. The word does not change
       after the end, so a capture after the one that first shows done = 1
       is exact (section 9.5).

# ============================================================================
# sbu.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/sbu.limits.toml", "signoff/sbu_bumps.toml"]
design  = "design.json"

# axi_clk is clk divided by 2 at a fixed phase after every reset
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/sbu/synth.v"
def   = "build/sbu/final.def"
gds   = "build/sbu/sbu.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sbu_func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/sbu_bist.sdc"]

[[mode]]
name = "tap"
sdc  = ["constraints/sbu_tap.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sbu_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/sbu_capture.sdc"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.bist_start_tgl*"]
to     = ["u_bist_top.u_tck_sync.meta*"]
reason = "BIST start request from the TAP, high for one tck period, through cell_sync2 on clk"

[[crossing]]
scheme = "static"
from   = ["u_tap.test_mode*"]
reason = "test_mode changes only when the TAP loads an instruction, before a scan session and after it"

[[crossing]]
scheme = "static"
from   = ["u_bist_top.bist_status*"]
to     = ["u_tap.dr_shift*"]
reason = "BIST status holds still from the end of a run to the next start, which is when the TAP captures it"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
to     = ["u_rst_sync.*", "u_clk_div.u_rst_sync.*"]
modes  = ["func", "bist", "tap"]
reason = "released through cell_reset_sync, and rst_n also through the divider's two plain flops. The AXI synchronizer's output clears the AXI registers and gates the AXI handshake outputs, and reaches clk registers only through the two plain flops of u_rst_sync.u_axi_req_sync, because it asserts between clock edges"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["func", "bist", "tap"]
reason = "assertion passes the synchronizer's asynchronous clear to registers with a synchronous reset, which settle within the 8-cycle minimum reset, while release comes through the synchronizer"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "clears the TAP asynchronously with no synchronizer, and is released with tms high or tck stopped, which keeps the TAP in Test-Logic-Reset"

[[crossing]]
scheme = "other"
from   = ["rst_n", "axi_rst_n"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so scan drives both resets as data on clk"

# ----------------------------------------------------------------------------
# Macros and the hardened partition
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "sbu_part"
lef  = "build/sbu_part/sbu_part.lef"
gds  = "build/sbu_part/sbu_part.gds"
lib  = { slow = "build/sbu_part/sbu_part_slow.lib", typical = "build/sbu_part/sbu_part_typ.lib", fast = "build/sbu_part/sbu_part_fast.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

# Lines that no input can reach, each with the reason

[[coverage.exclude]]
module = "pexp"
text   = ["exp_biased >= 10'sd255"]
reason = "y below 128 gives n of at most 127: the only FP32 y that rounds to 128 x 2^16 is 128 - 2^-17, and no FP32 x gives x * log2(e) equal to it (every x in [86, 89) was checked); y of 128 and above is sent to infinity by to_inf before this select"

[[coverage.exclude]]
module = "pexp"
text   = ["exp_biased <= 10'sd0"]
reason = "y of -126 or above gives n of at least -126, so the biased exponent is at least 1 (every x in [-88, -87) was checked); y below -126 is flushed by to_zero before this select"

[[coverage.exclude]]
module = "slot_sched"
text   = ["default: begin"]
reason = "state is reset to ST_LOAD and only ever assigned one of the six enumerated codes, so codes 6 and 7 never occur"

# ----------------------------------------------------------------------------
# Allowed structure
# ----------------------------------------------------------------------------

# Scan lockup latches at every partition crossing and between the clk and
# divided branches, open while their clock is low
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches (DLLx1) inserted by the stitching at clock-branch and partition crossings"

# Coordinate beat bits 7 and 11 to 63 are reserved and ignored by the
# specification.
[[allow]]
what   = "unread_input"
names  = ["coord_data[7]", "coord_data[11]", "coord_data[12]", "coord_data[13]", "coord_data[14]", "coord_data[15]",
          "coord_data[16]", "coord_data[17]", "coord_data[18]", "coord_data[19]", "coord_data[20]", "coord_data[21]",
          "coord_data[22]", "coord_data[23]", "coord_data[24]", "coord_data[25]", "coord_data[26]", "coord_data[27]",
          "coord_data[28]", "coord_data[29]", "coord_data[30]", "coord_data[31]", "coord_data[32]", "coord_data[33]",
          "coord_data[34]", "coord_data[35]", "coord_data[36]", "coord_data[37]", "coord_data[38]", "coord_data[39]",
          "coord_data[40]", "coord_data[41]", "coord_data[42]", "coord_data[43]", "coord_data[44]", "coord_data[45]",
          "coord_data[46]", "coord_data[47]", "coord_data[48]", "coord_data[49]", "coord_data[50]", "coord_data[51]",
          "coord_data[52]", "coord_data[53]", "coord_data[54]", "coord_data[55]", "coord_data[56]", "coord_data[57]",
          "coord_data[58]", "coord_data[59]", "coord_data[60]", "coord_data[61]", "coord_data[62]", "coord_data[63]"]
reason = "reserved bits of the coordinate beat, ignored by the interface"

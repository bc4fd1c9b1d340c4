# ============================================================================
# sbu_part.toml : sign-off configuration of the partition
# ============================================================================

include = "signoff/sbu_part.limits.toml"
design  = "designs/sbu_part.json"

[files]
synth = "build/sbu_part/synth.v"
def   = "build/sbu_part/final.def"
gds   = "build/sbu_part/sbu_part.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sbu_part_func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/sbu_part_bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sbu_part_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/sbu_part_capture.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every partition port is registered on both sides of the boundary, so each
# side gets 40% of the period (derived in the specification, section 7)
[[timing.port]]
name      = ["*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name       = ["*"]
modes      = ["shift", "capture"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Macros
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

# Used only by the top's RTL, which the partition's bench runs around it
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# ----------------------------------------------------------------------------
# Allowed structure
# ----------------------------------------------------------------------------

# The partition has no clock mux, divider or reset synchronizer for test_mode
# to bypass, and its clock gates take scan_en as their test enable. The port
# stays so that every partition carries the same test interface.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test interface port with nothing to bypass inside the partition; the clock gates' test enable is scan_en"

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

# ----------------------------------------------------------------------------
# Registers moved by synthesis
# ----------------------------------------------------------------------------

# Synthesis merges pipeline registers that carry the same value, such as the
# valid and index stages of the serial adders and the write valids of the
# partial and key-gradient paths, so they have no one-to-one partner in the
# netlist. The equivalence checker proves the final netlist equal to the RTL
# with scan_en held at 0.
[[retimed]]
registers = ["u_dq_partial.*valid*", "u_dq_partial.*update*", "u_dq_partial.active", "u_dq_partial.file_write",
             "u_dq_partial.g_word_half.*", "u_dk_update.*valid*", "u_dk_update.g_word_half.*",
             "u_dk_update.ds_slot*", "u_grad_scalar.u_valid.*", "u_score.*valid*", "u_score.*index*",
             "u_slots.read_ptr*", "u_phase2_start.*", "phase2_start", "partial_valid", "ds_valid",
             "u_bc_in.u_q_line.*", "u_bc_in.u_k_line.*"]
reason    = "synthesis merges valid pipelines of equal value, and the comparison reads the stages of a one-bit delay line in reverse order, so their names pair the wrong stages; the final netlist is proved equal to the RTL by the equivalence checker"

# ============================================================================
# sbu_part_flow.sdc : partition constraints for layout, every mode at once
# ============================================================================

source /opt/signoff/sdc.tcl

set sbu_mode func
set part_dir [file join [file dirname [info script]] part]

source [file join $part_dir clocks.sdc]

# ----------------------------------------------------------------------------
# Mode controls
# ----------------------------------------------------------------------------

# bist_en and scan_en are left free, so that synthesis and layout time and
# repair the functional, BIST and shift paths in one session at the
# functional clock. Sign-off holds each mode's controls by case analysis.

# ----------------------------------------------------------------------------
# Boundary and ports
# ----------------------------------------------------------------------------

source [file join $part_dir boundary.sdc]
source [file join $part_dir ports.sdc]

# Layout only: inputs get hold repair against an arrival 20 ps earlier than
# the budget. The port reference is a register near the mean clock arrival,
# and with sign-off's parasitics that register was clocked 10 ps earlier
# than in the flow, while the input buffers were 4 ps faster, so 103 input
# paths that the flow passed missed hold by up to 8.6 ps at sign-off.
set_input_delay {*}$outside -min -20 $data_inputs

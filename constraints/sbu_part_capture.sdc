# ============================================================================
# sbu_part_capture.sdc : partition constraints, scan capture
# ============================================================================

source /opt/signoff/sdc.tcl

set sbu_mode capture
set part_dir [file join [file dirname [info script]] part]

source [file join $part_dir clocks.sdc]

# ----------------------------------------------------------------------------
# Mode controls
# ----------------------------------------------------------------------------

# Flops take their functional inputs for the capture pulse.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Boundary and ports
# ----------------------------------------------------------------------------

source [file join $part_dir boundary.sdc]
source [file join $part_dir ports.sdc]

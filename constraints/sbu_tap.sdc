# ============================================================================
# sbu_tap.sdc : top-level constraints, TAP access with free collars
# ============================================================================

source /opt/signoff/sdc.tcl

set sbu_mode tap
set top_dir [file join [file dirname [info script]] top]

source [file join $top_dir clocks.sdc]

# ----------------------------------------------------------------------------
# Mode controls
# ----------------------------------------------------------------------------

# The collars are left free, so that both memory ports are timed while the
# TAP starts a run or reads its status.

# Scan shift is off, so flops and clock gates take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Boundary and interfaces
# ----------------------------------------------------------------------------

source [file join $top_dir boundary.sdc]
source [file join $top_dir streams.sdc]
source [file join $top_dir results.sdc]
source [file join $top_dir axi.sdc]
source [file join $top_dir tap.sdc]
source [file join $top_dir scan.sdc]
source [file join $top_dir resets.sdc]
source [file join $top_dir crossings.sdc]

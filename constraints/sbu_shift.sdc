# ============================================================================
# sbu_shift.sdc : top-level constraints, scan shift
# ============================================================================

source /opt/signoff/sdc.tcl

set sbu_mode shift
set top_dir [file join [file dirname [info script]] top]

source [file join $top_dir clocks.sdc]

# ----------------------------------------------------------------------------
# Mode controls
# ----------------------------------------------------------------------------

# Every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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

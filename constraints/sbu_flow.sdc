# ============================================================================
# sbu_flow.sdc : top-level constraints for layout, every mode at once
# ============================================================================

source /opt/signoff/sdc.tcl

set sbu_mode func
set top_dir [file join [file dirname [info script]] top]

source [file join $top_dir clocks.sdc]

# ----------------------------------------------------------------------------
# Mode controls
# ----------------------------------------------------------------------------

# The BIST collars and scan_en are left free, so that synthesis and layout
# time and repair the functional, BIST and shift paths in one session at the
# functional clock. Sign-off holds each mode's controls by case analysis.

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

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# scan_en switches only under the 10 ns scan clock, and the shift and capture
# modes time it so at sign-off. Its setup against the functional clock is
# left out of layout, while its hold and slew are still repaired.
set_false_path -setup -from [get_ports scan_en]

# ============================================================================
# sbu_part_shift.sdc : partition constraints, scan shift
# ============================================================================

source /opt/signoff/sdc.tcl

set sbu_mode shift
set part_dir [file join [file dirname [info script]] part]

source [file join $part_dir clocks.sdc]

# ----------------------------------------------------------------------------
# Mode controls
# ----------------------------------------------------------------------------

# Every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Boundary and ports
# ----------------------------------------------------------------------------

source [file join $part_dir boundary.sdc]
source [file join $part_dir ports.sdc]

# ============================================================================
# sbu_part_bist.sdc : partition constraints, memory self-test
# ============================================================================

source /opt/signoff/sdc.tcl

set sbu_mode bist
set part_dir [file join [file dirname [info script]] part]

source [file join $part_dir clocks.sdc]

# ----------------------------------------------------------------------------
# Mode controls
# ----------------------------------------------------------------------------

# The BIST engine owns the memories through their collars while it runs.
set_case_analysis 0 [get_pins u_bc_in.bist_en_q*/QN]
# Scan shift is off, so flops and clock gates take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Boundary and ports
# ----------------------------------------------------------------------------

source [file join $part_dir boundary.sdc]
source [file join $part_dir ports.sdc]

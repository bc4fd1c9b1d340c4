# ============================================================================
# sbu_part_func.sdc : partition constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

set sbu_mode func
set part_dir [file join [file dirname [info script]] part]

source [file join $part_dir clocks.sdc]

# ----------------------------------------------------------------------------
# Mode controls
# ----------------------------------------------------------------------------

# The BIST collars stay on the functional ports. The input register of
# bist_en drives them, and its output is QN.
set_case_analysis 1 [get_pins u_bc_in.bist_en_q*/QN]
# Scan shift is off, so flops and clock gates take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Boundary and ports
# ----------------------------------------------------------------------------

source [file join $part_dir boundary.sdc]
source [file join $part_dir ports.sdc]

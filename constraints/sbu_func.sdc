# ============================================================================
# sbu_func.sdc : top-level constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

set sbu_mode func
set top_dir [file join [file dirname [info script]] top]

source [file join $top_dir clocks.sdc]

# ----------------------------------------------------------------------------
# Mode controls
# ----------------------------------------------------------------------------

# The BIST collars stay on the functional ports. The engine's run flop drives
# bist_en, and its output is QN.
set_case_analysis 1 [get_pins u_bist_top.running*/QN]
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

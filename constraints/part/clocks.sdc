# ============================================================================
# clocks.sdc : partition clock of every mode
# ============================================================================

# Units are ps and fF, as in the ASAP7 libraries. The mode file sets sbu_mode.

set scan_mode [expr {$sbu_mode in {shift capture}}]
if {$scan_mode} {
    set clk_period 10000
} else {
    set clk_period 833
}

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

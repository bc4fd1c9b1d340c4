# ============================================================================
# clocks.sdc : top-level clocks of every mode
# ============================================================================

# Units are ps and fF, as in the ASAP7 libraries. The mode file sets sbu_mode.

set scan_mode [expr {$sbu_mode in {shift capture}}]
set tck_period 20000
if {$scan_mode} {
    set clk_period 10000
} else {
    set clk_period 833
}

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]

# ----------------------------------------------------------------------------
# AXI4-Lite clock
# ----------------------------------------------------------------------------

# test_mode selects the divider bypass and is static while clk runs. Only the
# TAP's SCAN instruction sets it. The register's output is QN.
if {$scan_mode} {
    # Scan runs with test_mode set, so the bypass passes clk itself.
    set_case_analysis 0 [get_pins u_tap.test_mode*/QN]

    # The AXI registers are timed on clk, and only the forwarded copy gets a
    # clock of its own.
    create_generated_clock -name axi_clk_out -source [get_ports clk] -divide_by 1 \
        [get_ports axi_clk_out]
} else {
    # test_mode is clear outside scan, so axi_clk comes from the divider.
    set_case_analysis 1 [get_pins u_tap.test_mode*/QN]

    # axi_clk is created on the bypass mux after the divider flop, because a
    # generated clock on the flop's own output stops the tree builder.
    create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 \
        [get_pins u_clk_div.u_bypass.u_mux/Y]
    create_generated_clock -name axi_clk_out -source [get_pins u_clk_div.u_bypass.u_mux/Y] \
        -master_clock axi_clk -divide_by 1 [get_ports axi_clk_out]
}

# ----------------------------------------------------------------------------
# TAP clock
# ----------------------------------------------------------------------------

create_clock -name tck -period $tck_period [get_ports tck]

# ----------------------------------------------------------------------------
# Uncertainty
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

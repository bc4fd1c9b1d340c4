# ============================================================================
# resets.sdc : reset pins of the three domains
# ============================================================================

# ----------------------------------------------------------------------------
# Core and AXI resets
# ----------------------------------------------------------------------------

if {$scan_mode} {
    # The synchronizers are bypassed in test mode, so rst_n and axi_rst_n are
    # ordinary scan inputs on clk.
    set reset_budget [expr {0.50 * $clk_period}]
    set core_outside [at_mean_arrival clk]
    set_input_delay {*}$core_outside -max $reset_budget [get_ports {rst_n axi_rst_n}]
    set_input_delay {*}$core_outside -min 0 [get_ports {rst_n axi_rst_n}]
} else {
    # Each reset is given the clock of its synchronizer so that the bounds
    # below apply to every path from it.
    set_input_delay 0 -clock clk [get_ports rst_n]
    set_input_delay 0 -clock axi_clk [get_ports axi_rst_n]

    # Asserted asynchronously and released through a synchronizer, so each
    # reset gets one period of its clock. The bound also covers assertion,
    # which forces the stream and AXI handshake outputs low at once.
    set_max_delay $clk_period -from [get_ports rst_n] -ignore_clock_latency
    # axi_clk runs at half the core rate, so axi_rst_n gets two core periods.
    set_max_delay [expr {2 * $clk_period}] -from [get_ports axi_rst_n] -ignore_clock_latency
    # Hold has no meaning for an asynchronous reset.
    set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
}

# ----------------------------------------------------------------------------
# TAP reset
# ----------------------------------------------------------------------------

set_input_delay 0 -clock tck [get_ports trst_n]

# trst_n clears the TAP asynchronously in every mode, bounded by one tck period.
set_max_delay $tck_period -from [get_ports trst_n] -ignore_clock_latency
# Hold has no meaning for an asynchronous reset.
set_false_path -hold -from [get_ports trst_n]

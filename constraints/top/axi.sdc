# ============================================================================
# axi.sdc : AXI4-Lite budgets against the forwarded clock
# ============================================================================

set axi_inputs  [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready
                            axi_araddr* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata*
                            axi_rresp* axi_rvalid}]

# In scan the AXI registers run on clk, so the ports take half its period.
if {$scan_mode} {
    set axi_budget [expr {0.50 * $clk_period}]
    set axi_outside [at_mean_arrival clk]
} else {
    set axi_budget 830
    set axi_outside [at_mean_arrival axi_clk_out]
}

set_input_delay  {*}$axi_outside -max $axi_budget $axi_inputs
set_input_delay  {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max $axi_budget $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

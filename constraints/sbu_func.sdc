# ============================================================================
# sbu_func.sdc : top-level constraints, functional mode
# ============================================================================

# Units are ps and fF, as in the ASAP7 libraries.

source /opt/signoff/sdc.tcl

set core_period 833
set tck_period  20000

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period $core_period [get_ports clk]

# ----------------------------------------------------------------------------
# AXI4-Lite clock
# ----------------------------------------------------------------------------

# Test mode is set only by the TAP's SCAN instruction, which this mode never
# loads. The register keeps its name through synthesis, and its output is QN.
set_case_analysis 1 [get_pins u_tap.test_mode*/QN]

# The bypass arm of the same mux carries clk only in test mode.
set_disable_timing -from B1 -to Y [get_cells u_clk_div.u_bypass.u_mux]

# The clock is created on the mux after the divider flop, because a
# generated clock on the flop's own output stops the tree builder.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 \
    [get_pins u_clk_div.u_bypass.u_mux/Y]
create_generated_clock -name axi_clk_out -source [get_pins u_clk_div.u_bypass.u_mux/Y] \
    -master_clock axi_clk -divide_by 1 [get_ports axi_clk_out]

# ----------------------------------------------------------------------------
# TAP clock
# ----------------------------------------------------------------------------

create_clock -name tck -period $tck_period [get_ports tck]

# ----------------------------------------------------------------------------
# Uncertainty
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# tck is asynchronous to the core. Every crossing passes a two-flop
# synchronizer or a register that is static while it is read, so each gets
# one core period and no hold check.
set_max_delay $core_period -from [get_clocks tck] -to [get_clocks {clk axi_clk axi_clk_out}] -ignore_clock_latency
# The same bound in the other direction, for BIST status read by the TAP.
set_max_delay $core_period -from [get_clocks {clk axi_clk axi_clk_out}] -to [get_clocks tck] -ignore_clock_latency
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks tck] -to [get_clocks {clk axi_clk axi_clk_out}]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks {clk axi_clk axi_clk_out}] -to [get_clocks tck]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The resets carry no budget of their own. Each is given its clock here so
# that the bounds below apply to every path from it.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_rst_n]
set_input_delay 0 -clock tck [get_ports trst_n]

# The resets are asserted asynchronously and released through synchronizers,
# so each gets one period of its clock and no hold check.
set_max_delay $core_period -from [get_ports {rst_n axi_rst_n}] -ignore_clock_latency
# Hold has no meaning for an asynchronous reset.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
# Asserting a reset forces the stream and AXI handshake outputs low at once,
# and every transfer in flight is dropped, so that edge is timed to no clock.
set_false_path -from [get_ports {rst_n axi_rst_n}] -to [all_outputs]
# trst_n clears the TAP asynchronously and is bounded by one tck period.
set_max_delay $tck_period -from [get_ports trst_n] -ignore_clock_latency
# Hold has no meaning for an asynchronous reset.
set_false_path -hold -from [get_ports trst_n]

# ----------------------------------------------------------------------------
# Boundary drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Row, tile and coordinate streams
# ----------------------------------------------------------------------------

set stream_budget [expr {0.40 * $core_period}]
set core_outside [at_mean_arrival clk]

set stream_inputs  [get_ports {row_valid row_data* tile_valid tile_data* coord_valid coord_data*}]
set stream_outputs [get_ports {row_ready tile_ready coord_ready}]

set_input_delay  {*}$core_outside -max $stream_budget $stream_inputs
set_input_delay  {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max $stream_budget $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# ----------------------------------------------------------------------------
# Result stream
# ----------------------------------------------------------------------------

set result_budget [expr {0.45 * $core_period}]

set_input_delay  {*}$core_outside -max $result_budget [get_ports res_ready]
set_input_delay  {*}$core_outside -min 0 [get_ports res_ready]
set_output_delay {*}$core_outside -max $result_budget [get_ports {res_valid res_data* res_kind res_index* res_word* res_last}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_valid res_data* res_kind res_index* res_word* res_last}]

# ----------------------------------------------------------------------------
# AXI4-Lite, against the forwarded clock
# ----------------------------------------------------------------------------

set axi_budget 830
set axi_outside [at_mean_arrival axi_clk_out]

set axi_inputs  [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready
                            axi_araddr* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata*
                            axi_rresp* axi_rvalid}]

set_input_delay  {*}$axi_outside -max $axi_budget $axi_inputs
set_input_delay  {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max $axi_budget $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# ----------------------------------------------------------------------------
# TAP
# ----------------------------------------------------------------------------

set tap_budget [expr {0.50 * $tck_period}]
set tck_outside [at_mean_arrival tck]

set_input_delay  {*}$tck_outside -max $tap_budget [get_ports {tms tdi}]
set_input_delay  {*}$tck_outside -min 0 [get_ports {tms tdi}]
# tdo changes on the falling edge of tck, so its budget counts from that edge.
set_output_delay {*}$tck_outside -clock_fall -max $tap_budget [get_ports tdo]
set_output_delay {*}$tck_outside -clock_fall -min 0 [get_ports tdo]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Scan shift is off in this mode, so flops and clock gates take their
# functional inputs.
set_case_analysis 0 [get_ports scan_en]

set scan_budget [expr {0.50 * $core_period}]

set_input_delay  {*}$core_outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay  {*}$core_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have only a typical view, so they get twice the derate.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ============================================================================
# streams.sdc : row, tile and coordinate stream budgets
# ============================================================================

# 40% of the core period in operation, half the scan period in scan
if {$scan_mode} {
    set stream_budget [expr {0.50 * $clk_period}]
} else {
    set stream_budget 333
}

set core_outside [at_mean_arrival clk]

set stream_inputs  [get_ports {row_valid row_data* tile_valid tile_data* coord_valid coord_data*}]
set stream_outputs [get_ports {row_ready tile_ready coord_ready}]

set_input_delay  {*}$core_outside -max $stream_budget $stream_inputs
set_input_delay  {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max $stream_budget $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

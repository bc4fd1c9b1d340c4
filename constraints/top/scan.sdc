# ============================================================================
# scan.sdc : scan pin budgets
# ============================================================================

set scan_budget [expr {0.50 * $clk_period}]
set core_outside [at_mean_arrival clk]

set_input_delay  {*}$core_outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay  {*}$core_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

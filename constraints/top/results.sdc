# ============================================================================
# results.sdc : result stream budgets
# ============================================================================

# 45% of the core period in operation, half the scan period in scan
if {$scan_mode} {
    set result_budget [expr {0.50 * $clk_period}]
} else {
    set result_budget 375
}

set core_outside [at_mean_arrival clk]

set result_outputs [get_ports {res_valid res_data* res_kind res_index* res_word* res_last}]

set_input_delay  {*}$core_outside -max $result_budget [get_ports res_ready]
set_input_delay  {*}$core_outside -min 0 [get_ports res_ready]
set_output_delay {*}$core_outside -max $result_budget $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

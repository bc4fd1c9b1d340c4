# ============================================================================
# ports.sdc : partition port budgets
# ============================================================================

# Every port is registered on both sides of the boundary, so each side gets
# 40% of the period (333 ps in operation, 4 ns in scan).
if {$scan_mode} {
    set port_budget [expr {0.40 * $clk_period}]
} else {
    set port_budget 333
}

set outside [at_mean_arrival clk]
set data_inputs [all_inputs -no_clocks]

set_input_delay  {*}$outside -max $port_budget $data_inputs
set_input_delay  {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

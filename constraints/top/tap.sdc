# ============================================================================
# tap.sdc : TAP pin budgets
# ============================================================================

set tap_budget [expr {0.50 * $tck_period}]
set tck_outside [at_mean_arrival tck]

set_input_delay  {*}$tck_outside -max $tap_budget [get_ports {tms tdi}]
set_input_delay  {*}$tck_outside -min 0 [get_ports {tms tdi}]

# tdo changes on the falling edge of tck, so its budget counts from that edge.
set_output_delay {*}$tck_outside -clock_fall -max $tap_budget [get_ports tdo]
set_output_delay {*}$tck_outside -clock_fall -min 0 [get_ports tdo]

# ============================================================================
# slew.sdc : clock-path slew limit for the clock check case
# ============================================================================

set_max_transition 60 -clock_path [get_clocks clk]

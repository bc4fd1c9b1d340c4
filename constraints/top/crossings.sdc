# ============================================================================
# crossings.sdc : paths between tck and the core clock
# ============================================================================

# tck is asynchronous to clk. The BIST start pulse passes a two-flop
# synchronizer and the BIST status is static while the TAP captures it, so
# each direction gets one core period and no hold check.
set_max_delay $clk_period -from [get_clocks tck] -to [get_clocks clk] -ignore_clock_latency
# The same bound from the BIST status registers to the TAP data register.
set_max_delay $clk_period -from [get_clocks clk] -to [get_clocks tck] -ignore_clock_latency
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

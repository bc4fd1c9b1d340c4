# ============================================================================
# eco.tcl : layout tool hold repair on the routed top
# ============================================================================

# Setup in shift mode has the whole 10 ns period, so only hold ends fail
# there. Their buffers land on input paths, whose functional budgets the
# sign-off run checks.
repair_routed_timing -skip_design -rounds $::eco_rounds -hold_margin $::eco_hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer]

set markers_left [finish_route]
puts "eco hook: $markers_left markers left after repair"
drt::check_drc -output_file $::drc_file

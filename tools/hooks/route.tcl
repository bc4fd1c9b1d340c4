# ============================================================================
# route.tcl : layout tool repair of router markers
# ============================================================================

# The last markers of the detailed router are mended in place, and the
# marker file is written afresh from a full check.
set markers_left [finish_route]
puts "route hook: $markers_left markers left after repair"
drt::check_drc -output_file $::drc_file

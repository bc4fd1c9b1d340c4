# ============================================================================
# place.tcl : layout tool additions after placement
# ============================================================================

# Failing ends by register, with the share of logic, wire and skew
report_failing_paths -format tsv -max_count 200 -file $::stage_dir/place_failing.tsv

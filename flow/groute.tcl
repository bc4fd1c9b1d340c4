# ============================================================================
# groute.tcl : global routing and repair on routed estimates
# ============================================================================

source flow/common.tcl

read_db $stage_dir/cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(DONT_USE)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
run_hook clock_trunk

# The router ends early while overflow still falls, so it is given a fixed
# count of rounds.
set congestion_file $stage_dir/groute_congestion.rpt
global_route -allow_congestion -congestion_iterations $route_iterations \
    -congestion_report_file $congestion_file -verbose

estimate_parasitics -global_routing
report_stage_timing groute_first

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
detailed_placement
global_route -end_incremental -congestion_iterations $route_iterations \
    -congestion_report_file $congestion_file

estimate_parasitics -global_routing
report_stage_timing groute
report_stage_clock groute
check_placement -verbose

# Every marker of the congestion report is a place with overflow.
set overflow 0
if {[file exists $congestion_file]} {
    set channel [open $congestion_file]
    set overflow [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
set summary [open $stage_dir/groute_summary.rpt a]
puts $summary "overflow $overflow"
close $summary

run_hook groute

write_db $stage_dir/groute.odb
write_def $stage_dir/groute.def

# ============================================================================
# route.tcl : detailed routing, antenna check, extracted timing
# ============================================================================

source flow/common.tcl

# Detailed routing starts only from a global route within the placed timing
# target and without overflow beyond a few gcell edges over by one track,
# where the global router still finds free tracks.
set channel [open $stage_dir/groute_summary.rpt]
set global_figures [read $channel]
close $channel
regexp -line {^wns_ps (\S+)} $global_figures -> global_wns
regexp -line {^overflow (\S+)} $global_figures -> global_overflow
if {$global_overflow > $route_overflow_max || $global_wns < $route_setup_target} {
    error "route.tcl: global route has overflow $global_overflow and WNS $global_wns ps"
}

read_db $stage_dir/groute.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_file $stage_dir/route_drc.rpt
# The detailed router lays signal wires from M2 up, as the global router
# does. M1 keeps only the cells' pins, which it reaches through V1: an M1
# jog across a pin's arm widens the arm over the cell's own V0, which the
# kit's rules forbid (a V0 must be exactly as wide as its M1) and the
# technology LEF does not describe.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $drc_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1

# ASAP7's technology LEF has no antenna rules, so this is expected to find
# nothing.
check_antennas -report_file $stage_dir/route_antenna.rpt

# The layout tool's own repair of the router's last markers
run_hook route

write_db $stage_dir/route.odb
write_def $stage_dir/route.def

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# Extraction refuses a layout with shorts or opens. The stage then keeps the
# routed database for the record, times it on global-route estimates and
# writes no SPEF, so every later step that needs parasitics fails.
file delete -force $stage_dir/route.spef
set extracted [expr {![catch {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} extract_error]}]
if {$extracted} {
    write_spef $stage_dir/route.spef
    foreach corner [sta::scenes] {
        read_spef -corner [$corner name] $stage_dir/route.spef
    }
} else {
    puts "route.tcl: no extraction ($extract_error), timed on global-route estimates"
    estimate_parasitics -global_routing
}
report_stage_timing route
report_stage_clock route

set markers 0
if {[file exists $drc_file]} {
    set channel [open $drc_file]
    set markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
set summary [open $stage_dir/route_summary.rpt a]
puts $summary "drc $markers"
puts $summary "extracted $extracted"
close $summary

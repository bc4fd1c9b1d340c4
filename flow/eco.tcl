# ============================================================================
# eco.tcl : scan-mode hold repair on the routed top, at the fast corner
# ============================================================================

source flow/common.tcl

read_db $stage_dir/route.odb
set ::clock_tree_built 1

# A route that extraction refused goes on unrepaired, so that the final
# database and its checks still show what is wrong.
set repaired [file exists $stage_dir/route.spef]
set drc_file $stage_dir/eco_drc.rpt
file copy -force $stage_dir/route_drc.rpt $drc_file

# The parasitics come before the constraints, because the port budgets take
# their reference register from the clock arrivals at the time the SDC is
# read. Read the other way round, the arrivals lacked the routed wires and
# the reference fell on a register 9 ps later than the one that sign-off and
# the flat check take, so the AXI inputs were repaired to the wrong budget.
if {$repaired} {
    foreach corner [sta::scenes] {
        read_spef -corner [$corner name] $stage_dir/route.spef
    }
}

# ----------------------------------------------------------------------------
# Shift-mode constraints
# ----------------------------------------------------------------------------

# In shift and capture, scan drives the reset pins and the AXI pins on clk,
# and their budgets count from the registers' mean clock arrival. The
# synchronizers and the AXI registers are clocked later than that mean, so
# these inputs need hold that the layout SDC, at the functional clocks, never
# asks for. They are repaired here under the shift mode's own file, where
# setup has the whole 10 ns period, in a session of the fast corner alone, so
# that each budget counts from that corner's own mean arrival.
if {[info commands at_mean_arrival] eq ""} {
    source /opt/signoff/sdc.tcl
}
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

# The detailed router lays signal wires from M2 up, as the global router
# does. M1 keeps only the cells' pins, which it reaches through V1: an M1
# jog across a pin's arm widens the arm over the cell's own V0, which the
# kit's rules forbid (a V0 must be exactly as wide as its M1) and the
# technology LEF does not describe.
lassign [split $signal_layers -] bottom_layer top_layer

if {$repaired} {
    report_stage_timing eco_before

    # The layout tool repairs hold on extracted parasitics, routes the new
    # cells and takes back a round that does not gain.
    run_hook eco
    report_stage_timing eco_after
} else {
    puts "eco.tcl: route.spef is missing, the routed database goes on unrepaired"
}

write_db $stage_dir/eco.odb
write_def $stage_dir/eco.def

# ----------------------------------------------------------------------------
# Extraction for the later checks
# ----------------------------------------------------------------------------

file delete -force $stage_dir/eco.spef
set extracted [expr {![catch {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} extract_error]}]
if {$extracted} {
    write_spef $stage_dir/eco.spef
} else {
    puts "eco.tcl: no extraction ($extract_error)"
}

set channel [open $drc_file]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
set summary [open $stage_dir/eco_summary.rpt w]
puts $summary "repaired $repaired"
puts $summary "drc $markers"
puts $summary "extracted $extracted"
puts $summary "cells [llength [[ord::get_db_block] getInsts]]"
close $summary

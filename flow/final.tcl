# ============================================================================
# final.tcl : fill, final database, netlist and scan definitions
# ============================================================================

source flow/common.tcl

# The top's routed database has been through the scan-mode hold repair.
set routed_stage route
if {[info exists ::env(ROUTED_STAGE)]} {
    set routed_stage $::env(ROUTED_STAGE)
}
read_db $stage_dir/$routed_stage.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The soft density bands in front of the memories only guide placement, and
# the DEF reader of the open tools rejects soft partial blockages.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

filler_placement $filler_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Scan chain definitions
# ----------------------------------------------------------------------------

set scan_definitions $stage_dir/${level}_scan_chains.txt
source flow/scan_trace.tcl

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

run_hook final

write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog -remove_cells $filler_cells $stage_dir/$level.v

# Cell count and utilization leave out fill, taps and the memories.
set cells 0
set cell_area 0
set memory_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    if {[$master isBlock]} {
        set memory_area [expr {$memory_area + $area}]
    } elseif {[$master getName] ni $filler_cells && [$master getName] ne $::env(TAP_CELL)} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
set summary [open $stage_dir/final_summary.rpt w]
puts $summary "cells $cells"
puts $summary "utilization_pct [format %.1f [expr {100 * ($cell_area + $memory_area) / $core_area}]]"
close $summary

# ============================================================================
# abstract.tcl : partition LEF abstract and one corner's timing view
# ============================================================================

source flow/common.tcl

set corner $::env(VIEW_CORNER)

# The views come from the routed partition, with its own clock tree and the
# extracted wires, so the top balances against the real latency.
read_db $stage_dir/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $stage_dir/route.spef

write_timing_model -library_name sbu_part_$corner $stage_dir/sbu_part_$corner.lib

# The abstract keeps the shapes at the edge, so the top's wires can reach the
# pins on the south edge. The top itself keeps out of the partitions'
# interior below M6 by obstructions of its own.
if {$corner eq "slow"} {
    write_abstract_lef $stage_dir/sbu_part.lef
}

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

# Two abstracts are joined into the partition's view. The detailed one keeps
# the exact shapes, not grown, within the top's pin band and closes the rest,
# for the layers that the top uses in that band. The grown one leaves the top
# the gaps between the partition's M6 wires.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_factor 0 -edge_detail $abstract_edge_detail $stage_dir/sbu_part_detail.lef
    write_abstract_lef $stage_dir/sbu_part_coarse.lef
}

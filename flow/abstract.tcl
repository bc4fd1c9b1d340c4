# ============================================================================
# abstract.tcl : partition LEF abstract and one corner's timing view
# ============================================================================

source flow/common.tcl

set corner $::env(VIEW_CORNER)

read_db $stage_dir/place.odb
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name sbu_part_$corner $stage_dir/sbu_part_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/sbu_part.lef
}

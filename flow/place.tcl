# ============================================================================
# place.tcl : timing-driven global and detailed placement
# ============================================================================

source flow/common.tcl

read_db $stage_dir/floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Pins are placed again once the cells have a first position, so that each
# pin lands near its logic.
global_placement -skip_io -density $place_density
source $stage_dir/floorplan_pins.tcl

global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
report_stage_timing global_place

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing place

run_hook place

write_db $stage_dir/place.odb
write_def $stage_dir/place.def
write_verilog $stage_dir/place.v

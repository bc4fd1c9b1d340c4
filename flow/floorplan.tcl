# ============================================================================
# floorplan.tcl : outline, macros, taps, power grid, pins, scan swap
# ============================================================================

source flow/common.tcl

read_verilog $stage_dir/synth.v
link_design $level
read_constraints

# ----------------------------------------------------------------------------
# Outline and macros
# ----------------------------------------------------------------------------

source $stage_dir/floorplan_macros.tcl
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL) \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source flow/pdn_$level.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source flow/pins.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source flow/scan_swap.tcl

run_hook floorplan

write_db $stage_dir/floorplan.odb
write_def $stage_dir/floorplan.def

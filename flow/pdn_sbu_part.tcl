# ============================================================================
# pdn_sbu_part.tcl : partition power grid, M2 rails to M6 pins
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# The macros' supply pins are M4 bars. Each memory draws several mA, so its
# own dense M5 straps take the current from the bars up to M6.
# The memory grids' halo is narrower than the rows' cut, so the core straps
# still cross the rail at each row's end beside a memory and feed it.
define_pdn_grid -name memories -voltage_domains CORE -macro -default \
    -orient {R0 R180 MX MY} -halo "$memory_grid_halo $memory_grid_halo $memory_grid_halo $memory_grid_halo"
add_pdn_stripe -grid memories -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $memory_m5_strap_pitch -offset 0.300
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# The register files' bars are fed at their middle, which is the partition's
# worst drop, so their straps are denser than over the other memories.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells $register_file_cells \
    -orient {R0 R180 MX MY} -halo "$memory_grid_halo $memory_grid_halo $memory_grid_halo $memory_grid_halo"
add_pdn_stripe -grid register_files -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $register_file_m5_strap_pitch -offset 0.300
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

pdngen

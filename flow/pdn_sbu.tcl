# ============================================================================
# pdn_sbu.tcl : top power grid, M2 rails to M9 straps
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid and upper straps
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $m7_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing \
    -pitch $m8_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing \
    -pitch $m9_strap_pitch -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays above M6 break the cut spacing of the rules, so the
# cuts are spread to the pitches that pass.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch "$m8_m9_cut_pitch $m8_m9_cut_pitch"

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Each partition brings its supply pins up to M6, where the M7 straps
# cross them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells sbu_part
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# The core grid's M6 straps stop at the partitions, whose own M6 straps are
# their supply pins. The obstructions hold only while the grid is built, and
# the top's signals may still use M6 over a partition where its view is free.
set block [ord::get_db_block]
set grid_obstructions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sbu_part"} {
        set box [$inst getBBox]
        lappend grid_obstructions [odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer M6] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# The macros' supply pins are M4 bars. Their own dense M5 straps take each
# memory's current up to the core's M6 straps, which cross it.
define_pdn_grid -name memories -voltage_domains CORE -macro -default \
    -orient {R0 R180 MX MY} -halo "$memory_grid_halo $memory_grid_halo $memory_grid_halo $memory_grid_halo"
add_pdn_stripe -grid memories -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $memory_m5_strap_pitch -offset 0.300
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

foreach obstruction $grid_obstructions {
    odb::dbObstruction_destroy $obstruction
}

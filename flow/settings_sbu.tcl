# ============================================================================
# settings_sbu.tcl : top-level layout settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site_name              asap7sc7p5t
set die_aspect             1.4
set die_margin             2.16
# The south strip is set by the 84 um row memories and their halos.
set strip_height           92.0
set partition_channel      10.80
set channel_max            12.0
set partition_count        4
set macro_halo             2.16
set strip_height_min       88.32
set macro_gap              8.64
set clock_pin              clk
set pin_layers_hor         {M4}
set pin_layers_ver         {M5}

# Pin sides by port pattern, first match wins
set pin_sides              {
    row_*       left
    tile_*      left
    coord_*     left
    res_*       right
    axi_*       bottom
    tck         bottom
    tms         bottom
    tdi         bottom
    tdo         bottom
    trst_n      bottom
    scan_*      bottom
    rst_n       bottom
    axi_rst_n   bottom
    clk         bottom
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width             0.018
set rail_pitch             0.54
set m5_strap_width         0.12
set m5_strap_spacing       0.072
set m5_strap_pitch         5.4
set m6_strap_width         0.288
set m6_strap_spacing       0.096
set m6_strap_pitch         5.4
set m7_strap_width         0.544
set m7_strap_spacing       0.256
set m7_strap_pitch         10.8
set m8_strap_width         1.6
set m8_strap_spacing       1.0
set m8_strap_pitch         25.0
set m9_strap_width         1.6
set m9_strap_spacing       1.0
set m9_strap_pitch         25.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set routing_layers         M1-M7
set signal_layers          M2-M7
set clock_layers           M4-M7
set place_density          0.60
set tap_distance           25

# ============================================================================
# settings_sbu_part.tcl : partition layout settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site_name              asap7sc7p5t
set core_utilization       0.63
set core_margin            1.08
# Hold buffers on the memory inputs (um2), counted into the outline
set hold_buffer_area       700
set macro_halo             2.16
set placed_utilization_max 0.70
set macro_gap              2.16
set file_row_offset        10.80
set file_gap               10.80
set pin_sides              {bottom}
set clock_pin              clk
set pin_layers_hor         {M4}
set pin_layers_ver         {M5}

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
set supply_pin_layer       M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set routing_layers         M1-M6
set signal_layers          M2-M6
set clock_layers           M4-M6
set place_density          0.70
set tap_distance           25

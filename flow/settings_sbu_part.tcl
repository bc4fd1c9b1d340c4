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
set pin_min_tracks         3
# Each M5 pin runs the depth of the top's pin band, and other nets keep off
# M5 beside it and past its end. The top's wire then ends on metal of its own
# net only, clear of the line-end keep-out (0.02425 um beside, 0.048 um
# along, LEF58_EOLKEEPOUT). The view keeps exact shapes a little deeper than
# the pins, so the band's closure stays out of the keep-out at their ends.
set pin_length             2.16
set pin_reserve_depth      2.40
set pin_reserve_beside     0.025
set pin_reserve_along      0.049
# Pins and the band's obstructions keep the wide-metal spacing (0.072 um,
# the M5 spacing table) from the 0.12 um straps that cross the band.
set pin_strap_spacing      0.073
set abstract_edge_detail   2.40
# The top reaches the south pins on every layer up to M6. The partition
# keeps its own wires clear of that edge, except on the pins' M5 tracks, so
# that the two sides never meet there.
set pin_edge_layers        {M1 M2 M3 M4 M6}
set pin_edge_clearance     0.32

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width             0.018
set rail_pitch             0.54
set m5_strap_width         0.12
set m5_strap_spacing       0.072
set m5_strap_pitch         2.7
set memory_m5_strap_pitch  1.08
set memory_grid_halo       1.62
set register_file_cells    {fakeregfile_64x64}
set register_file_m5_strap_pitch 0.72
set m6_strap_width         0.288
set m6_strap_spacing       0.096
set m6_strap_pitch         2.7
set supply_pin_layer       M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set routing_layers         M1-M6
set signal_layers          M2-M6
set clock_layers           M4-M6
set place_density          0.70
set pin_band_width         8.64
set pin_band_density       50
set tap_distance           25

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set scan_chains            8
set scan_cell_pattern      {^SDFH}
set scan_band              2.16
set scan_balance_max       0.02
set scan_inverter          INVx2_ASAP7_75t_R
set scan_port_buffer       BUFx4_ASAP7_75t_R
set sync_first_stages      {*.meta$*}
set scan_exclude           {}
set scan_stitch_script     flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set cts_memory_pattern     {^fake}
set cts_buffers            {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_max_skew           40
# Small clusters keep the routed leaves within the clock slew limit.
set cts_cluster_size       16
set cts_cluster_diameter   20
set clock_wire_layer       M5
set hold_margin            10
set hold_setup_margin      0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_layer_adjustment 0.15
set route_iterations     100
set route_setup_target     -42
# Overflow is counted against the global router's derated capacity. A global
# route with 42 such edges, all one track over where the router still found
# free tracks, routed with no marker (runs/partition_first_route.rst),
# so the detailed router's own check is the gate beyond this count.
set route_overflow_max     60
set route_repair_rounds    3
set route_repair_nets_max  200
# One filler pair per threshold, because rows take the implant of the cells
# beside a gap
set filler_cells           {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

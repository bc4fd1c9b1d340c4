# ============================================================================
# settings_sbu.tcl : top-level layout settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site_name              asap7sc7p5t
set die_aspect             1.4
set die_margin             2.16
# The south strip holds the 84 um row memories, their halos and a 20 um
# corridor above them, because the west inputs cross the memories there.
set strip_height           112.0
set partition_channel      10.80
set channel_max            12.0
set partition_count        4
set partition_pin_band     2.16
set partition_obstruction_layers {M1 M2 M3 M4 M5}
set macro_halo             2.16
set strip_height_min       108.0
set macro_gap              8.64
# Each accumulator bank brings 520 pins up its west edge, which needs wider
# gaps than the row memories.
set bank_gap               17.28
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
# M8 and M9 carry no signals. Each rail's bumps serve 5,000 um2, so the two
# layers spread each bump's current as a sheet: straps of the rules' 2 um
# maximum width at 6.25 um per rail cover 32% of each layer for each rail.
# At 25 um they covered 6.4%, and the sheet alone took about 6% of drop
# at workload power.
set m8_strap_width         2.0
set m8_strap_spacing       1.125
set m8_strap_pitch         6.25
set m9_strap_width         2.0
set m9_strap_spacing       1.125
set m9_strap_pitch         6.25
# Cuts between the wide straps at three times the 0.114 um pitch of the
# earlier grid, so each 2 um crossing holds 36 cuts rather than 289
set m8_m9_cut_pitch        0.342
# Memories: their own M5 straps take the current from the M4 bars up to
# M6. The memory grid's halo is narrower than the rows' cut, so the core
# straps still cross the rail at each row's end beside a memory.
set memory_m5_strap_pitch  1.08
set memory_grid_halo       1.62
# Bumps: 50 um array over the outline, fed over their pad footprint
set bump_pitch             50.0
set bump_pad               16.0
set bump_feed_step         2.0
set bump_layer             M9

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set routing_layers         M1-M7
set signal_layers          M2-M7
set clock_layers           M4-M7
set place_density          0.60
set tap_distance           25

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chain c runs through segment c mod 8 of partition c / 8 and then through
# the top's stripe c, counted from the west. The TAP stays out of every chain.
set scan_chains            32
set scan_partition_chains  8
set scan_cell_pattern      {^SDFH}
set scan_band              2.16
set scan_balance_max       0.02
set scan_inverter          INVx2_ASAP7_75t_R
set scan_port_buffer       BUFx4_ASAP7_75t_R
set scan_lockup            DLLx1_ASAP7_75t_L
set scan_part_clock        clk
# Each partition's scan input is gated with scan_en, so that it stays at the
# RTL's 0 outside shift.
set scan_part_gate         AND2x2_ASAP7_75t_R
set sync_first_stages      {*.meta$*}
set scan_exclude           {u_tap.*}
set scan_stitch_script     flow/scan_stitch_top.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The trunk runs on M7 from the clock pin at the southwest corner, and the
# tree builder counts each partition's own insertion from its timing view.
set cts_memory_pattern     {^fake}
# Without a fanout limit the tree builder hangs up to 47 leaf buffers on
# one BUFx12 of the upper tree, whose inputs then read 85 ps at SS. With 16
# a branch, the trunk wires of about 125 um between the partitions still
# read up to 76 ps at SS behind a BUFx12, which BUFx16f drives under 60 ps.
set cts_buffers            {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_max_fanout         16
set cts_max_skew           40
set cts_cluster_size       16
set cts_cluster_diameter   20
set clock_wire_layer       M5
set clock_trunk_layers     M6-M7
set hold_margin            10
# Hold repair keeps this much setup slack. The hold buffers on the scan
# inputs into the AXI registers form long chains, on which sign-off's
# extraction read 10.7 ps more delay than the flow's.
set hold_setup_margin      15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The partitions' pin band needs every horizontal track the strip has, and
# its overflow at 0.15 was one track over the derated capacity.
set route_layer_adjustment 0.10
set route_iterations       100
set route_setup_target     -42
# The top's overflow lies in the band under the partitions' pin rows, almost
# all one track over the derated capacity, and the detailed router's check
# is the gate beyond this count.
set route_overflow_max     300
# Rip-up rounds on the top have opened nets that the router did not close
# again, so a round that leaves more markers or any open is taken back.
set route_repair_rounds    3
set route_repair_nets_max  200
# A round that is taken back hands the next one the short nets (at most
# 8 um of half perimeter) within 1 um of the markers that remain.
set route_repair_margin    1.0
set route_repair_span      8.0
set filler_cells           {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Scan-mode hold repair
# ----------------------------------------------------------------------------

set eco_rounds             2
set eco_hold_margin        5

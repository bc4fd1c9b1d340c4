# ============================================================================
# views_abstract.tcl : top-level abstract and one corner's timing view
# ============================================================================

source flow/common.tcl

set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)

# The final database after the repair stage, with its clock tree and the
# extracted wires of that stage, which fill does not change.
read_db $stage_dir/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name ${level}_$corner $view_dir/${level}_$corner.lib

# The port budgets count from the mean clock arrival at the registers, which
# the model folds into its arcs. The readback puts the chip's side of each
# port on that arrival.
set channel [open $::env(VIEW_ARRIVAL) w]
foreach clock {clk axi_clk tck} {
    puts $channel [format "set mean_arrival(%s) %.1f" $clock [mean_clock_arrival $clock]]
}
close $channel

# The abstract keeps exact shapes within the die margin, where the chip
# reaches the pins, and closes every layer in use over the rest of the die.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_factor 0 -edge_detail $die_margin $view_dir/$level.lef
}

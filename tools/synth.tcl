# ============================================================================
# synth.tcl : gatesyn script for one level at the slow corner
# ============================================================================

set top       $::env(SYNTH_TOP)
set stage_dir $::env(SYNTH_DIR)

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells first, because the first library sets the time unit.
foreach lib $::env(SYNTH_CELL_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

set_dont_use $::env(SYNTH_DONT_USE)

# SLVT twins count as larger by this share, which keeps SLVT under a quarter
# of the cells while it still serves the late paths.
set_layout_estimate -figures {leak_price 0.15}

# ----------------------------------------------------------------------------
# Register handling
# ----------------------------------------------------------------------------

# Registers keep their names and count, and never hold a complement, so the
# sign-off RTL check and the equivalence proof can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set rtl_options [list -top $top -include rtl/common]
foreach box $::env(SYNTH_BLACKBOX) {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)
link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -effort medium -stages $stage_dir/stages

write_netlist $stage_dir/synth.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results > $stage_dir/synth_results.rpt
report_cell_usage > $stage_dir/synth_cells.rpt
report_estimate -path_count 20 > $stage_dir/synth_estimate.rpt
report_checks -path_count 20 -group_path_count 5 > $stage_dir/synth_paths.rpt

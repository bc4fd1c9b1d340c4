# ============================================================================
# common.tcl : libraries, views and settings for every stage
# ============================================================================

set level     $::env(LEVEL)
set stage_dir $::env(STAGE_DIR)

source flow/settings_$level.tcl

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# One corner a session, so that views and generated clocks never mix corners.
# Only the repair stages load the slow and the fast corner together, each
# with its own views of the hardened partition.
if {[info exists ::env(CORNERS)]} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        set corner_libs $::env([string toupper $corner]_CELL_LIBS)
        set macro_libs $::env(MACRO_LIBS)
        if {[info exists ::env([string toupper $corner]_MACRO_LIBS)]} {
            set macro_libs $::env([string toupper $corner]_MACRO_LIBS)
        }
        foreach lib [concat $corner_libs $macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets of the SDC count from the mean clock arrival, which the
# sign-off helper computes.
proc read_constraints {} {
    if {[info commands at_mean_arrival] eq ""} {
        source /opt/signoff/sdc.tcl
    }
    read_sdc $::env(SDC_FILE)
}

# ----------------------------------------------------------------------------
# Hooks
# ----------------------------------------------------------------------------

proc run_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)]} {
        set hook $::env(FLOW_HOOKS)/$name.tcl
        if {[file exists $hook]} {
            uplevel #0 [list source $hook]
        }
    }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc report_stage_timing {stage} {
    set file $::stage_dir/${stage}_timing.rpt
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $file
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
    report_tns -digits 1 >> $file
    report_wns -digits 1 >> $file

    # Setup is read at the slow corner and hold at the fast one where both
    # are loaded.
    set setup_scene [lindex [sta::scenes] 0]
    set hold_scene [lindex [sta::scenes] end]
    set summary $::stage_dir/${stage}_summary.rpt
    set channel [open $summary w]
    puts $channel "wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $setup_scene max]]]"
    puts $channel "tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $setup_scene max]]]"
    puts $channel "hold_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $hold_scene min]]]"
    puts $channel "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $hold_scene min]]]"
    puts $channel "cells [llength [[ord::get_db_block] getInsts]]"
    close $channel
}

# Insertion is the registers' clock arrival, midway between early and late,
# and its spread is the skew over all registers, related or not.
proc report_stage_clock {stage} {
    set file $::stage_dir/${stage}_clock.rpt
    set channel [open $file w]
    foreach scene [sta::scenes] {
        set name [$scene name]
        with_output_to_variable latency {report_clock_latency -scenes $name -digits 1}
        with_output_to_variable skew {report_clock_skew -scenes $name -digits 1}
        puts $channel "$latency\n$skew"
    }
    close $channel

    set summary [open $::stage_dir/${stage}_summary.rpt a]
    dict for {corner pins} [::clock_arrival::sinks clk] {
        set times [dict values $pins]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
        puts $summary "insertion_${corner}_ps [format %.1f $mean]"
        puts $summary "insertion_max_${corner}_ps [format %.1f [tcl::mathfunc::max {*}$times]]"
        puts $summary "skew_${corner}_ps [format %.1f $spread]"
    }
    close $summary
}

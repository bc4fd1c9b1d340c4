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
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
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
    report_worst_slack -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_tns -digits 1 >> $file
    report_wns -digits 1 >> $file
    set summary $::stage_dir/${stage}_summary.rpt
    set channel [open $summary w]
    puts $channel "wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
    puts $channel "tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
    puts $channel "hold_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
    puts $channel "cells [llength [[ord::get_db_block] getInsts]]"
    close $channel
}

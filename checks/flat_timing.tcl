# ============================================================================
# flat_timing.tcl : flat setup and hold across the hierarchy
# ============================================================================

source checks/flat_timing_load.tcl

set name flat_${mode}_${corner}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

set paths_file $stage_dir/$name.paths
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $paths_file
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $paths_file

# ----------------------------------------------------------------------------
# Summary by check and by level
# ----------------------------------------------------------------------------

# A path is top or partition when both ends lie in that level, and across
# when it joins the top to a partition or two partitions.
proc path_class {from to} {
    set from_level [pin_level $from]
    set to_level [pin_level $to]
    if {$from_level ne $to_level} {
        return across
    }
    if {$from_level eq "top"} {
        return top
    }
    return partition
}

proc slack_text {value} {
    if {abs($value) > 1e9} {
        return none
    }
    return [format %.2f $value]
}

set path_limit 50
set scene [lindex [sta::scenes] 0]
set channel [open $stage_dir/$name.rpt w]
write_header $channel

foreach {check side} {setup max hold min} {
    set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]

    set worst [dict create top {1e30} partition {1e30} across {1e30}]
    set failing [dict create top {} partition {} across {}]
    set endpoints 0
    set failing_count 0
    foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
        incr endpoints
        set slack [get_property $path slack]
        set from [get_full_name [get_property $path startpoint]]
        set to [get_full_name [get_property $path endpoint]]
        set class [path_class $from $to]
        if {$slack < [lindex [dict get $worst $class] 0]} {
            dict set worst $class [list $slack $from $to]
        }
        if {$slack < 0} {
            dict lappend failing $class [list $slack $from $to]
            incr failing_count
        }
    }

    puts $channel [format "%-22s %s" ${check}_wns_ps [slack_text $wns]]
    puts $channel [format "%-22s %.2f" ${check}_tns_ps $tns]
    puts $channel [format "%-22s %d" ${check}_endpoints $endpoints]
    puts $channel [format "%-22s %d" ${check}_failing $failing_count]
    foreach class {top partition across} {
        lassign [dict get $worst $class] slack from to
        puts $channel [string trimright [format "%-22s %s %s %s" ${check}_worst_$class [slack_text $slack] $from $to]]
    }

    # The worst failing paths of each class, so that a few paths across the
    # boundary are not hidden behind many at the top's ports.
    foreach class {top partition across} {
        foreach entry [lrange [lsort -real -index 0 [dict get $failing $class]] 0 $path_limit-1] {
            lassign $entry slack from to
            puts $channel [format "path %-5s %9.2f %-9s %s %s" $check $slack $class $from $to]
        }
    }
}

puts $channel end
close $channel

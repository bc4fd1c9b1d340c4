# ============================================================================
# clock_tree.tcl : flat core clock insertion, skew and clock slew
# ============================================================================

source checks/flat_timing_load.tcl

set clock_name clk
set name clock_${mode}_${corner}

# ----------------------------------------------------------------------------
# Sink latencies
# ----------------------------------------------------------------------------

if {!$propagated} {
    error "clock_tree.tcl: the clock check needs propagated clocks"
}

# The sign-off helper gives the registers' latencies, midway between early
# and late. Memory clock pins are added where it leaves them out.
set found [::clock_arrival::sinks $clock_name]
if {[dict size $found] != 1} {
    error "clock_tree.tcl: expected one corner, found [dict keys $found]"
}
set latency {}
dict for {pin time} [lindex $found 1] {
    dict set latency [get_full_name $pin] $time
}

proc pin_latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    return [expr {($early + $late) / 2.0}]
}

# The two-port files have a read and a write clock, and both count.
set memory_sinks 0
foreach cell [get_cells -filter "ref_name =~ fake*" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![sta::is_clock $pin]} {
            continue
        }
        incr memory_sinks
        set pin_name [get_full_name $pin]
        if {![dict exists $latency $pin_name]} {
            dict set latency $pin_name [pin_latency $pin]
        }
    }
}
if {$memory_sinks == 0} {
    error "clock_tree.tcl: no memory clock pin on $clock_name"
}

# ----------------------------------------------------------------------------
# Shares of the top and the partitions
# ----------------------------------------------------------------------------

# The top's share of a partition sink is the arrival at the partition's clock
# port, taken at the first cell inside it.
set port_arrival {}
foreach instance $instances {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $instance/clk]] {
        if {[get_full_name $pin] ne "$instance/clk" && [get_property $pin direction] eq "input"} {
            lappend loads [pin_latency $pin]
        }
    }
    if {![llength $loads]} {
        error "clock_tree.tcl: no cell on $instance/clk"
    }
    dict set port_arrival $instance [tcl::mathfunc::max {*}$loads]
}

set levels {}
dict for {pin time} $latency {
    set level [pin_level $pin]
    if {$level ne "top"} {
        set time [expr {$time - [dict get $port_arrival $level]}]
    }
    dict lappend levels $level $time
}

# ----------------------------------------------------------------------------
# Clock-path slew
# ----------------------------------------------------------------------------

# Every leaf pin on a clock network: the cells that pass a clock, and the
# register and memory clock pins.
set clock_pins {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
    if {![catch {sta::is_clock $pin} is_clock] && $is_clock} {
        foreach cell_pin [get_pins -of_objects [get_property $pin instance]] {
            if {![catch {sta::is_clock $cell_pin} is_clock] && $is_clock} {
                dict set clock_pins [get_full_name $cell_pin] $cell_pin
            }
        }
    }
}
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] $pin
}

set slews {}
dict for {pin_name pin} $clock_pins {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    dict set slews $pin_name [list [get_property $pin slew_max] $clocks]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc stats {values} {
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    set max [tcl::mathfunc::max {*}$values]
    set min [tcl::mathfunc::min {*}$values]
    return [list $count $mean $max $min]
}

set channel [open $stage_dir/$name.rpt w]
write_header $channel
puts $channel [format "%-18s %s" clock $clock_name]

lassign [stats [dict values $latency]] count mean max min
puts $channel [format "%-18s %d" sinks $count]
puts $channel [format "%-18s %d" memory_sinks $memory_sinks]
puts $channel [format "%-18s %.1f" insertion_mean_ps $mean]
puts $channel [format "%-18s %.1f" insertion_max_ps $max]
puts $channel [format "%-18s %.1f" insertion_min_ps $min]
puts $channel [format "%-18s %.1f" skew_ps [expr {$max - $min}]]

set ranked [lsort -real -stride 2 -index 1 $latency]
puts $channel [format "%-18s %.1f %s" earliest [lindex $ranked 1] [lindex $ranked 0]]
puts $channel [format "%-18s %.1f %s" latest [lindex $ranked end] [lindex $ranked end-1]]

lassign [stats [dict get $levels top]] count mean max min
puts $channel [format "level     %-8s sinks %6d  mean %7.1f  max %7.1f  min %7.1f" top $count $mean $max $min]
foreach instance $instances {
    lassign [stats [dict get $levels $instance]] count mean max min
    puts $channel [format "level     %-8s sinks %6d  mean %7.1f  max %7.1f  min %7.1f  port %7.1f" \
        $instance $count $mean $max $min [dict get $port_arrival $instance]]
}

if {![llength $slew_limits]} {
    puts $channel "slew_limit         none"
}
foreach {clock limit} $slew_limits {
    puts $channel [format "slew_limit         %s %s" $clock $limit]
}

set worst_pin ""
set worst_slew -1
set over {}
dict for {pin_name entry} $slews {
    lassign $entry slew clocks
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $pin_name
    }
    foreach {clock limit} $slew_limits {
        if {$clock in $clocks && $slew > $limit} {
            lappend over [list $slew $limit $pin_name]
            break
        }
    }
}
puts $channel [format "%-18s %d" slew_pins [dict size $slews]]
puts $channel [format "%-18s %.1f %s" slew_max_ps $worst_slew $worst_pin]
puts $channel [format "%-18s %d" slew_over_count [llength $over]]
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 199] {
    lassign $entry slew limit pin_name
    puts $channel [format "slew_over %7.1f %7.1f %s" $slew $limit $pin_name]
}

puts $channel end
close $channel
